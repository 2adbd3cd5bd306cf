# ============================================================================
# floorplan.tcl : die, rows and keep-out of dbe_top
# ============================================================================

source flow/common/kit.tcl
source flow/common/scan.tcl

set dir $::env(TOP_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(TILE_VIEWS)/dbe_tile.lef

read_verilog $dir/1_synth.v
link_design dbe_top
source flow/dbe_top/views.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $dir/reports/2_floorplan.rpt w]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Area budget
# ----------------------------------------------------------------------------
# The core holds the top's own cells, the 16 tiles and the 4 SRAMs at the
# starting utilization. Own cells count with their scan twins, which replace
# the plain flops after the floorplan.

set utilization 0.54
set margin      2.16
set row_height  0.27

set own_cells   0
set own_area    0.0
set scan_growth 0.0
set macro_area  0.0
array set count {dbe_tile 0 fakeram7_64x256 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr count([$master getName])
    set macro_area [expr {$macro_area + [master_area $master]}]
    set macro([$master getName]) $master
    continue
  }
  incr own_cells
  set own_area [expr {$own_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - [master_area $master]}]
  }
}
if {$count(dbe_tile) != 16 || $count(fakeram7_64x256) != 4} {
  error "expected 16 tiles and 4 SRAMs, found $count(dbe_tile) and $count(fakeram7_64x256)"
}

set cell_area [expr {$own_area + $scan_growth + $macro_area}]
set core_area [expr {$cell_area / $utilization}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is twice as wide as it is tall and the core is inset by a margin on
# every side: (2h - 2m)(h - 2m) = core area, with h the die height. The core
# height is rounded down to whole row pairs, so that the die stays within the
# area goal and the utilization does not fall below 54%. The spine left
# between the tile rows must hold the SRAM block with at least 16 rows above
# and below it.

set a 2.0
set b [expr {-6.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set area_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_height [expr {2 * $row_height * floor(($area_height - 2 * $margin) / (2 * $row_height) + 1e-9)}]
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {2 * $die_height}]
set core_width  [expr {$die_width - 2 * $margin}]

set tile_height [expr {[$macro(dbe_tile) getHeight] / double($dbu)}]
set sram_height [expr {[$macro(fakeram7_64x256) getHeight] / double($dbu)}]
set spine       [expr {$core_height - 2 * $tile_height}]
set band        [expr {($spine - 2 * $sram_height - 2 * $row_height) / 2}]
if {$band < 16 * $row_height} {
  error [format "spine of %.3f um leaves %.3f um beside the SRAM block" $spine $band]
}

puts $report [format "%-30s %10d" "own cells" $own_cells]
puts $report [format "%-30s %10.1f um2" "own cell area" $own_area]
puts $report [format "%-30s %10.1f um2" "scan growth" $scan_growth]
puts $report [format "%-30s %10.1f um2" "tiles and SRAMs" $macro_area]
puts $report [format "%-30s %10.1f um2" "total" $cell_area]
puts $report [format "%-30s %10.1f um2" "core area at 54%" $core_area]
puts $report [format "%-30s %10.3f um" "die height from area" $area_height]
puts $report [format "%-30s %10.3f um" "spine" $spine]
puts $report [format "%-30s %10.3f um" "band beside the SRAM block" $band]
puts $report [format "%-30s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-30s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-30s %10.1f%%" "utilization" [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
# The head's process and thermal monitor sits under the northeast corner: no
# cells, and no wires on M1 to M4.

set keepout 25.0
set keepout_box [list \
  [expr {round(($die_width - $keepout) * $dbu)}] [expr {round(($die_height - $keepout) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# Rows end 1 um short of the keep-out, since the tap cell step cuts rows only
# around macros.
set row_end [expr {[lindex $keepout_box 0] - round(1.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {($row_end - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

puts $report [format "%-30s %10.1f x %.1f um, northeast corner, M1 to M4" "keep-out" $keepout $keepout]
close $report

write_db $dir/2_floorplan.odb
