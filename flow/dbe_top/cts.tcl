# ============================================================================
# cts.tcl : clock trees and repair of the top at SS and FF
# ============================================================================

source flow/common/corners.tcl
source flow/common/cell_report.tcl
source flow/common/stitch.tcl
source flow/dbe_top/advance.tcl
source flow/dbe_top/balance.tcl

set dir $::env(TOP_DIR)
read_db $dir/10_stitch.odb
source flow/dbe_top/corner_views.tcl
read_top_constraints
set_dont_use $dont_use_cells
source flow/common/place.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Given the tiles' insertion delay, the tree builder puts the tiles and the
# clock gates on one macro tree and delays the clock gates by that insertion
# too, though the gated branches below them are about as deep as a tile's
# own tree (gated registers 590 to 810 ps against 510 in the tiles). The
# tree is therefore built without it, and balanced at the tile pins, the
# clock gates and the free registers. The SRAMs' clock pins are taken off
# before the tree, which would put them on the macro tree, and joined to a
# leaf of the free registers after it. Clock wires are estimated on M5,
# whose resistance is a third of the platform's default clock figure.

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -no_insertion_delay \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# A buffer at each tile's clock pin
# ----------------------------------------------------------------------------
# The builder hangs two or three tiles on one leaf net: in the first routed
# run such a net spanned about 200 um from the spine to the north row, and
# the far tiles' clk pins reached 389 and 355 ps of slew against 320. Each
# tile pin therefore gets its own buffer, 2 um out from the pin into the
# spine, so that the long wire is driven to a single buffer input and the
# pin sees a short one.

set k 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbe_tile"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set box   [$iterm getBBox]
  set tile  [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] >= [$tile yMax]} {
    set y [expr {$y + 2.0}]
  } else {
    set y [expr {$y - 2.0}]
  }
  set pin [get_pins [$inst getName]/clk]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets -of_objects $pin] \
    -load_pins $pin -location [list $x $y] \
    -buffer_name clk_tile_$k -net_name clk_tile_$k
  incr k
}
puts "$k tile clock pins buffered"

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------
# Each SRAM takes the leaf of the free registers whose buffer stands nearest
# its clock pin.

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [clock_source_net [$net getName]] eq "clk"} {
    lappend leaves [list $net [instance_centre [$driver getInst]]]
  }
}
foreach sram $srams {
  set box [[$sram findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net point
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$sram findITerm clk] connect $best
  puts [format "%s clock on %s, %.1f um from its buffer" [$sram getName] [$best getName] $best_distance]
}

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
balance_branches cts {estimate_parasitics -placement}
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the built trees
# ----------------------------------------------------------------------------
# The SDC is read again so that the port budgets count from the trees' mean
# clock arrival. Hold is repaired with 10 ps to spare at both corners. The
# timing repair keeps every buffer, since removing one can lengthen a net
# past its slew limit (a tile's output across the die reached 650 ps).

read_top_constraints
estimate_parasitics -placement
report_corners $dir/reports/11_cts_before_repair.rpt
report_clocks $dir/reports/11_cts_clock_before_repair.rpt
report_hierarchy_skew $dir/reports/11_cts_skew_before_repair.rpt

repair_design
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -skip_buffer_removal -max_buffer_percent 60
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners $dir/reports/11_cts_corners.rpt
report_clocks $dir/reports/11_cts_clock.rpt
report_hierarchy_skew $dir/reports/11_cts_skew.rpt
report_placed $dir/reports/11_cts.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $dir/reports/11_cts.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 \
  -format full_clock_expanded                          >> $dir/reports/11_cts.rpt
report_advance $dir/reports/11_advance.rpt 889
report_cells $dir/reports/11_cts_cells.rpt
write_db $dir/11_cts.odb
