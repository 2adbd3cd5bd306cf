# ============================================================================
# cts.tcl : clock tree and repair of the tile at SS and FF
# ============================================================================

source flow/common/corners.tcl
source flow/common/cell_report.tcl

set dir $::env(TILE_DIR)
read_db $dir/7_dplace.odb
read_sdc constraints/dbe_tile_func.sdc
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
source flow/common/place.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default clock figure. The top balances its trunk against this
# tree's insertion delay, so the tree is kept shallow: BUFx12f buffers with
# sink clusters, and gated branches held to the levels of the free ones.

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the built tree
# ----------------------------------------------------------------------------
# The SDC is read again so that the port budgets count from the tree's mean
# clock arrival. Hold is repaired with 15 ps to spare, because hold inside
# the tile reads 4 to 6 ps worse in flat timing of the top than here, and
# extraction of the routed tile takes up to 5 ps more from the scan links
# than the estimates before routing.

set ::clock_tree_built 1
read_sdc constraints/dbe_tile_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_corners $dir/reports/8_cts_before_repair.rpt

repair_design
repair_timing -setup -hold -hold_margin 15 -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners $dir/reports/8_cts_corners.rpt

set report $dir/reports/8_cts_clock.rpt
report_clock_latency -scenes SS                       >  $report
report_clock_skew -setup -scenes SS                   >> $report
report_clock_latency -scenes FF                       >> $report
report_clock_skew -hold -scenes FF                    >> $report

report_placed $dir/reports/8_cts.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $dir/reports/8_cts.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 \
  -format full_clock_expanded                          >> $dir/reports/8_cts.rpt

# Advance paths
# Every clock gate enable that ctl_advance reaches, with the gates' own early
# clock in the required time.
set advance $dir/reports/8_advance.rpt
report_checks -from [get_ports ctl_advance] -scenes SS -group_path_count 10000 \
  -endpoint_path_count 1 -format end                   >  $advance
report_checks -from [get_ports ctl_advance] -scenes SS -path_delay max -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $advance

report_cells $dir/reports/8_cts_cells.rpt
write_db $dir/8_cts.odb
