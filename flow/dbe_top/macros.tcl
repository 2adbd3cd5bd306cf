# ============================================================================
# macros.tcl : tile rows and SRAM block of dbe_top
# ============================================================================

set dir $::env(TOP_DIR)
read_db $dir/2_floorplan.odb
source flow/common/kit.tcl
source flow/dbe_top/views.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $dir/reports/3_macros.rpt w]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap down to a grid in microns
proc snap {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
# Tile k is found by the first index in its instance name, and an SRAM by its
# bank letter (a to d) or index (0 to 3).

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    dbe_tile {
      if {![regexp {\[(\d+)\\?\]} $name -> index]} {
        error "no tile index in $name"
      }
      lappend tiles [list $index $inst]
    }
    fakeram7_64x256 {
      if {[regexp -nocase {sram_?([abcd])} $name -> letter]} {
        set bank [string first [string tolower $letter] abcd]
      } elseif {![regexp {\[(\d)\\?\]} $name -> bank]} {
        error "no SRAM bank in $name"
      }
      lappend srams [list $bank $inst]
    }
  }
}
set tiles [lsort -integer -index 0 $tiles]
set srams [lsort -integer -index 0 $srams]
if {[llength [lsort -unique -index 0 $tiles]] != 16 || [llength [lsort -unique -index 0 $srams]] != 4} {
  error "tiles or SRAM banks not found uniquely"
}

set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[lindex $srams 0 1] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# ----------------------------------------------------------------------------
# Tile rows
# ----------------------------------------------------------------------------
# Tiles 2j and 2j+1 share column j, so each window column runs only over the
# tiles that read it. The south row is at R0 and the north row at MX, and all
# tile pins face the spine. The rows are flush with the core edges, because
# rows of cells thinner than a tap's reach would get no taps.

set columns       8
set channel       5.0
set keepout       25.0
set column_pitch  [snap [expr {$tile_width + $channel}] 0.216]
set array_width   [expr {($columns - 1) * $column_pitch + $tile_width}]

# Centered on the die, but moved west if the north row would come within a
# channel of the keep-out.
set array_left [snap [expr {($die_width - $array_width) / 2}] 0.216]
set east_clearance [expr {$keepout + $channel}]
if {$die_width - ($array_left + $array_width) < $east_clearance} {
  set array_left [snap [expr {$die_width - $east_clearance - $array_width}] 0.216]
}
if {$array_left < $core_left} {
  error "tile rows do not fit: $array_width um from $array_left um"
}

set south_y $core_bottom
set north_y [expr {$core_top - $tile_height}]
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top    $north_y
set spine_height [expr {$spine_top - $spine_bottom}]

foreach tile $tiles {
  lassign $tile index inst
  set column [expr {$index / 2}]
  set x [expr {$array_left + $column * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# SRAM block
# ----------------------------------------------------------------------------
# A 2 x 2 block at the middle of the spine, under the middle channel. Banks A
# and C (segment columns 0 to 15) form the west column with their pins facing
# west, B and D the east column facing east. Even banks are below the odd ones,
# and the upper row is mirrored so that the address and control pins of each
# column meet at the middle of its pin edge. The central channel between the
# columns holds the advance logic and the clock tree's root.

set middle_x [expr {$array_left + 4 * $column_pitch - $channel / 2}]
set middle_y [expr {($spine_bottom + $spine_top) / 2}]
set row_height 0.27
set gap_x 16.2
set gap_y 0.54
set west_x   [snap [expr {$middle_x - $gap_x / 2 - $sram_width}] 0.054]
set east_x   [expr {$west_x + $sram_width + $gap_x}]
set lower_y  [snap [expr {$middle_y - $gap_y / 2 - $sram_height}] $row_height]
set upper_y  [expr {$lower_y + $sram_height + $gap_y}]

set sram_places {
  0 {west lower R0}
  1 {east lower MY}
  2 {west upper MX}
  3 {east upper R180}
}
foreach sram $srams {
  lassign $sram bank inst
  lassign [dict get $sram_places $bank] side level orient
  place_macro -macro_name [$inst getName] \
    -location [list [set ${side}_x] [set ${level}_y]] -orientation $orient
  $inst setPlacementStatus FIRM
}

set block_bottom $lower_y
set block_top    [expr {$upper_y + $sram_height}]

# The gap between the lower and upper SRAM of a column holds no rows, but the
# global placer would fill it, so it is blocked. The global placer counts every
# blockage against each region, so only the gap itself is blocked.
foreach x [list $west_x $east_x] {
  odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round(($lower_y + $sram_height) * $dbu)}] \
    [expr {round(($x + $sram_width) * $dbu)}] [expr {round($upper_y * $dbu)}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set north_end [expr {$array_left + $array_width}]
set channel_width [expr {$column_pitch - $tile_width}]
puts $report [format "%-28s %10.3f x %.3f um" "tile" $tile_width $tile_height]
puts $report [format "%-28s %10.3f um" "column pitch" $column_pitch]
puts $report [format "%-28s %10.3f um" "channel" $channel_width]
puts $report [format "%-28s %10.3f to %.3f um" "tile columns" $array_left $north_end]
puts $report [format "%-28s %10.3f um" "north row to east edge" [expr {$die_width - $north_end}]]
puts $report [format "%-28s %10.3f to %.3f um (%.3f um)" "spine" $spine_bottom $spine_top $spine_height]
puts $report [format "%-28s %10.3f to %.3f um" "SRAM block, x" $west_x [expr {$east_x + $sram_width}]]
puts $report [format "%-28s %10.3f to %.3f um" "SRAM block, y" $block_bottom $block_top]
puts $report [format "%-28s %10.3f um below, %.3f um above" "spine beside the block" \
  [expr {$block_bottom - $spine_bottom}] [expr {$spine_top - $block_top}]]
puts $report ""
foreach inst [concat [lmap t $tiles {lindex $t 1}] [lmap s $srams {lindex $s 1}]] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

if {$channel_width > 12.0 || $die_width - $north_end < $keepout} {
  error "channel or keep-out clearance out of bounds"
}

write_db $dir/3_macros.odb
