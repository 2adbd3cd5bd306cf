# ============================================================================
# final.tcl : fill, final database and extracted timing of the tile
# ============================================================================

source flow/common/corners.tcl
source flow/common/cell_report.tcl

set dir $::env(TILE_DIR)
read_db $dir/10_droute.odb
report_cells $dir/reports/final_cells.rpt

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

# The output port cells and scan relays are kept from repair, and global
# connection skips such cells, so they are released before it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database and extracted timing
# ----------------------------------------------------------------------------

source flow/common/extract.tcl
read_sdc constraints/dbe_tile_func.sdc
read_parasitics $dir/final.spef

report_corners $dir/reports/final_corners.rpt

set report $dir/reports/final_clock.rpt
report_clock_latency -scenes SS                       >  $report
report_clock_skew -setup -scenes SS                   >> $report
report_clock_latency -scenes FF                       >> $report
report_clock_skew -hold -scenes FF                    >> $report

set report $dir/reports/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
tee -file $report -append -quiet {report_design_area}
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 \
  -format full_clock_expanded                          >> $report

set advance $dir/reports/final_advance.rpt
report_checks -from [get_ports ctl_advance] -scenes SS -group_path_count 10000 \
  -endpoint_path_count 1 -format end                   >  $advance
