# ============================================================================
# groute.tcl : global route and repair of the tile at SS and FF
# ============================================================================

source flow/common/corners.tcl

set dir $::env(TILE_DIR)
read_db $dir/8_cts.odb
set ::clock_tree_built 1
read_sdc constraints/dbe_tile_func.sdc
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
source flow/common/place.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The tile routes on M2 to M5 only, so that the top can cross it on M6 and
# M7. The clock stays on M4 and M5.

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $dir/reports/9_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# Hold keeps the margin of the clock tree stage.

estimate_parasitics -global_routing
report_corners $dir/reports/9_groute_before_repair.rpt

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $dir/reports/9_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 15 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $dir/reports/9_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners $dir/reports/9_groute_corners.rpt
report_placed $dir/reports/9_groute.rpt
write_db $dir/9_groute.odb
