# ============================================================================
# gplace.tcl : global placement and electrical repair of the top
# ============================================================================

source flow/common/kit.tcl
source flow/dbe_top/advance.tcl

set dir $::env(TOP_DIR)
read_db $dir/7_scan.odb
source flow/dbe_top/views.tcl
read_sdc constraints/dbe_top_func.sdc
source flow/dbe_top/tile_guard.tcl
guard_tile_pins
set_dont_use $dont_use_cells

# scan_en left free
# Repair then buffers its tree. Its paths are a shift-mode matter, which the
# sign-off modes time by case analysis, so the flow's functional timing
# leaves them out.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source flow/common/place.tcl

hold_advance_budget 889

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Synthesis buffers go, so the placer sees the real nets. Constant tile
# inputs get a tie cell each, placed beside the pin. buffer_ports skips
# inputs under case analysis, so those with loads get their buffer here.

remove_buffers
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {$name in {clk ring_clk} || [llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The input stage (input register, in_valid, expose_q, step_q and take_q),
# room_q and the core reset synchronizer form the advance, and stand in the
# SRAM block's central channel within 28 um of the spine center, so that
# every source is within the reach that the advance budget leaves. The pin
# register with its skid (pin_*) and the registered terms of its ready
# (ready_*) stand at the west pins, and the output stage without room_q at
# the east pins.

set sram_left   1e12
set sram_right  -1e12
set sram_bottom 1e12
set sram_top    -1e12
set channel_left  -1e12
set channel_right 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    set sram_left   [expr {min($sram_left, [$box xMin])}]
    set sram_right  [expr {max($sram_right, [$box xMax])}]
    set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
    set sram_top    [expr {max($sram_top, [$box yMax])}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    if {[$box xMax] < ($sram_left + $sram_right) / 2} {
      set channel_left [expr {max($channel_left, [$box xMax])}]
    } else {
      set channel_right [expr {min($channel_right, [$box xMin])}]
    }
  }
}
set spine_bottom 0
set spine_top    1e12
set array_right  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbe_tile"} {
    set box [$inst getBBox]
    set array_right [expr {max($array_right, [$box xMax])}]
    if {[$inst getOrient] eq "R0"} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set core [$block getCoreArea]

proc region {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] cells"
  return $group
}

set gap   [expr {round(1.0 * $dbu)}]
set reach [expr {round(28.0 * $dbu)}]
set width [expr {round(30.0 * $dbu)}]
set stall {}
set west {}
set east {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_stream_in.ready_* $name] || [string match u_stream_in.pin_* $name]} {
    lappend west $inst
  } elseif {[string match u_stream_in.* $name] || [string match u_output.room_q* $name] ||
            [string match u_core_reset.* $name]} {
    lappend stall $inst
  } elseif {[string match u_output.* $name]} {
    lappend east $inst
  }
}
set group [region stall_sources [list [expr {$channel_left + $gap}] [expr {$spine_middle - $reach}] \
  [expr {$channel_right - $gap}] [expr {$spine_middle + $reach}]] $stall]
region input_stage [list [$core xMin] [expr {$spine_bottom + $gap}] \
  [expr {[$core xMin] + $width}] [expr {$spine_top - $gap}]] $west
region output_stage [list [expr {$array_right - $width}] [expr {$spine_bottom + $gap}] \
  [$core xMax] [expr {$spine_top - $gap}]] $east

foreach source {in_valid expose_q room_q} {
  if {[llength [lsearch -all -glob [lmap inst [$group getInsts] {$inst getName}] *.${source}*]] != 1} {
    error "stall source $source not found once in the region"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Signals route on M2 to M7, clocks from M4. M8 and M9 carry only power.
# The placer's own congestion estimate over the tile rows reads up to 1.6
# and its routability mode then diverges, while global routing of the placed
# top finds no overflow at 5% use, so only timing drives the placement.

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# In the first detailed routes of the top, 5,000 of 6,400 first-pass
# violations (M2 and M3 spacing, end of line and shorts at cell pins) lay in
# the cells packed 10 to 30 um beside the SRAM block's pin edges. The global
# placer pads every cell by two sites on each side, which the sparse spine
# affords. The legalizer is given no padding: with the keep-out's blockage it
# stops in checkPadding (signal 11).
global_placement -timing_driven -density 0.60 -pad_left 2 -pad_right 2

# ----------------------------------------------------------------------------
# SRAM output buffers
# ----------------------------------------------------------------------------
# The SRAM's outputs are weak, and in the first routed tops the nets from
# them to the window logic broke the slew limit on their detours (392 ps at
# FF against 320). Each rd_out pin drives one buffer placed 11 to 14 um out
# from the pin edge, beyond the rows cleared for pin escape, level with its
# pin.

# insert_buffer would legalize each buffer among unlegalized cells, so they
# are made in the database and legalized with the rest.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set box [$inst getBBox]
  set clock_pin [[$inst findITerm clk] getBBox]
  set west_edge [expr {[$clock_pin xMin] - [$box xMin] < [$box xMax] - [$clock_pin xMax]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set offset [expr {11.0 + ($buffered % 4) * 1.0}]
    if {$west_edge} {
      set x [expr {[$box xMin] / double($dbu) - $offset}]
    } else {
      set x [expr {[$box xMax] / double($dbu) + $offset}]
    }
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set net [$iterm getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    set buffer [odb::dbInst_create $block $buffer_master sram_out_buffer_$buffered]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block sram_out_$buffered]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr buffered
  }
}
puts "$buffered SRAM outputs buffered"
global_connect

estimate_parasitics -placement
repair_design

report_placed $dir/reports/8_gplace.rpt
write_db $dir/8_gplace.odb
