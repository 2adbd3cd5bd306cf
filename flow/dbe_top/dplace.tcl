# ============================================================================
# dplace.tcl : legal placement and setup repair of the top
# ============================================================================

source flow/common/kit.tcl
source flow/common/cell_report.tcl
source flow/dbe_top/advance.tcl

set dir $::env(TOP_DIR)
read_db $dir/8_gplace.odb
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
source flow/dbe_top/regions.tcl

hold_advance_budget 889

# Repair after global placement puts some buffers over the SRAM block, up to
# 30 um from a free row, beyond the legalizer's default reach, and so do the
# repairs below: on the tile views with setup at the slew limit, a slew
# buffer of the second pass stopped the default legalizer (DPL-0036, run
# top_l). Every legalization here reaches 150 um.
legalize -max_displacement {150 150}
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Vt recovery
# Cells with setup slack to spare go back to slower Vt and smaller sizes,
# which keeps SLVT within the specification's share. The smaller cells then
# need their slews repaired, and the setup pass after that takes back what
# the slew pass cost.
repair_timing -recover_power 100
repair_design
repair_timing -setup -repair_tns 100
legalize -max_displacement {150 150}

# Legalizing moves the repair's new cells by up to a few microns, so setup and
# slews are repaired again where the cells now stand, for at most three rounds
# and until both are clean. These setup passes keep every buffer, since
# removing one can lengthen a net past its slew limit.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
for {set round 1} {$round <= 3} {incr round} {
  repair_design -slew_margin 10
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
  legalize -max_displacement {150 150}
  estimate_parasitics -placement
  set worst [sta::worst_slack -max]
  set slews [sta::max_slew_violation_count]
  puts [format "legal round %d: worst setup slack %.1f ps, %d slew violations" $round $worst $slews]
  if {$worst >= 0 && $slews == 0} {
    break
  }
}
check_placement -verbose

estimate_parasitics -placement
report_placed $dir/reports/9_dplace.rpt
report_cells $dir/reports/9_dplace_cells.rpt
report_advance $dir/reports/9_advance.rpt 889
write_db $dir/9_dplace.odb

# Congestion of the placed top on its signal layers, for the log
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose
