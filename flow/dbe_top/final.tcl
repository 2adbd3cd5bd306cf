# ============================================================================
# final.tcl : fill, final database and extracted timing of the top
# ============================================================================

source flow/common/corners.tcl
source flow/common/cell_report.tcl
source flow/dbe_top/advance.tcl

set dir $::env(TOP_DIR)
read_db $dir/14_eco.odb
source flow/dbe_top/corner_views.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers of every Vt, since a gap takes the implant of its
# neighbours. Decap cells added after routing can break spacing to the wires.

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Net names
# Yosys refuses a netlist in which a cell is named like a signal, so every
# buffer that the flow adds takes a name of its own.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] is named like a cell"
  }
}

# ----------------------------------------------------------------------------
# Final database and extracted timing
# ----------------------------------------------------------------------------

source flow/common/extract.tcl
read_top_constraints
read_parasitics $dir/final.spef

report_corners $dir/reports/final_corners.rpt
report_clocks $dir/reports/final_clock.rpt
report_hierarchy_skew $dir/reports/final_skew.rpt
report_ring_scan $dir/reports/final_ring_scan.rpt

set report $dir/reports/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
tee -file $report -append -quiet {report_design_area}
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 \
  -format full_clock_expanded                          >> $report
report_advance $dir/reports/final_advance.rpt 889
report_cells $dir/reports/final_cells.rpt
