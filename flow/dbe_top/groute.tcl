# ============================================================================
# groute.tcl : global route and repair of the top at SS and FF
# ============================================================================

source flow/common/corners.tcl
source flow/common/stitch.tcl
source flow/dbe_top/advance.tcl
source flow/dbe_top/balance.tcl

set dir $::env(TOP_DIR)
read_db $dir/11_cts.odb
source flow/dbe_top/corner_views.tcl
set ::clock_tree_built 1
read_top_constraints
set_dont_use $dont_use_cells
source flow/common/place.tcl
source flow/dbe_top/regions.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Signals route on M2 to M7 and clocks from M4. M8 and M9 carry only power.

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $dir/reports/12_congestion.rpt

# ----------------------------------------------------------------------------
# Branches on routed wires
# ----------------------------------------------------------------------------
# The branches and the two subtrees were balanced on placement estimates. On
# routed wires the first route of this top spread their arrivals from 103 to
# 155 ps at SS and clocked the output register 86 ps ahead of the mean, so
# they are balanced again here, with each round's new buffers routed before
# it is timed.

estimate_parasitics -global_routing
report_hierarchy_skew $dir/reports/12_groute_skew_before_balance.rpt

# insert_buffer legalizes each new buffer, and without a legalizer set up in
# the session it stops on a division by zero (signal 8 in pointOffMacro). The
# placement is legal, so this moves nothing.
legalize
global_route -start_incremental
set update {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}
set target [balance_branches groute $update]
balance_branches groute_leaves $update leaves $target
align_subtrees groute $update
legalize -max_displacement {150 150}
global_route -end_incremental

# The constraints are read again on the routed wires of the balanced tree,
# so that the port budgets count from the register that is nearest the mean
# there, as in sign-off. Read before any wire was estimated, the pick had
# ideal wires: run top_m's ECO then read +4.3 ps into the output register
# behind m_dose_tready, where sign-off, which picks on the extracted layout,
# read -6.2 ps.
estimate_parasitics -global_routing
read_top_constraints

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# Repair can put a buffer over a tile or the keep-out, more than the
# legalizer's default reach (about 27 um) from a free row, so legalizing
# here may move a cell up to 150 um.
#
# Slew margin, in percent of the limit. On long loaded nets the extracted
# slew exceeds the estimate on global-route wires: run clean_d's worst net
# (u_line_store/net7393, one BUFx10 to 84 AO21 inputs along the SRAM
# block's central channel over 97 um) read 268.5 ps at SS and 273.8 ps at FF
# on this stage's wires, and 351.5 and 377.7 ps in sign-off and in the ECO's
# extraction after its Vt swaps, 1.31 to 1.44 times as much, against the
# limit of 320 ps. At 30% a net leaves this stage under 224 ps, which that
# ratio takes to 320.
set slew_margin 30
set slew_limit  320.0

# Signal pins whose estimated slew is over the margin below the limit, at
# either corner; the limit is lowered for the count only. Clock pins are
# left out, since the repair does not touch clock nets: in trial top_o the
# inputs of 11 balancing buffers read up to 278.7 ps here and kept
# three rounds busy for nothing. They read 253.5 ps at most when extracted
# in run clean_d. A pin that the timer cannot find counts as over.
proc slew_misses {file} {
  global slew_margin slew_limit
  set_max_transition [expr {(1.0 - $slew_margin / 100.0) * $slew_limit}] [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition $slew_limit [current_design]
  set count 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} {
      incr count
    }
  }
  close $stream
  return $count
}

estimate_parasitics -global_routing
report_corners $dir/reports/12_groute_before_repair.rpt

# Slews are repaired to 30% below the limit (slew_margin, below), before the
# timing repair so that it times the buffered nets.
repair_design -slew_margin $slew_margin
global_route -start_incremental
legalize -max_displacement {150 150}
global_route -end_incremental -congestion_report_file $dir/reports/12_congestion_design.rpt

# Setup is repaired with 20 ps and hold with 30 ps to spare, as after the
# tree. The timing repair keeps every buffer, since removing one can
# lengthen a net past its slew limit. Slews are repaired once more after it
# (below).
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 20 -hold_margin 30 -repair_tns 100 -skip_buffer_removal \
  -skip_gate_cloning
global_route -start_incremental
legalize -max_displacement {150 150}
global_route -end_incremental -congestion_report_file $dir/reports/12_congestion_timing.rpt

# Scan inputs keep the hold margin of their own that they were given after
# the tree (cts.tcl), with what global routing took of it put back.
source flow/dbe_top/scan_hold.tcl
estimate_parasitics -global_routing
global_route -start_incremental
pad_scan_hold groute insert_buffer 50.0 75.0 40.0 2 {
  estimate_parasitics -global_routing
}
legalize -max_displacement {150 150}
global_route -end_incremental -congestion_report_file $dir/reports/12_congestion_scan.rpt

# The last slew repair, where the hold buffers now stand. Each repair's
# buffers are routed before the next count, since the incremental route
# moves other wires too: in run clean_d the worst net was left by the
# repair at 20% below the limit (256 ps) and read 268.5 ps on the wires of
# the route that followed it.
# At most three rounds; the count after each goes into the report, and what
# is left after the third is for the ECO and sign-off to judge.
file mkdir $dir/scratch
set slew_report [open $dir/reports/12_groute_slew.rpt w]
puts $slew_report "Signal pins over [expr {(1.0 - $slew_margin / 100.0) * $slew_limit}] ps on global-route wires, at SS or FF"
for {set round 1} {1} {incr round} {
  estimate_parasitics -global_routing
  set misses [slew_misses $dir/scratch/12_groute_slew_$round.rpt]
  puts $slew_report "before round $round: $misses pins"
  flush $slew_report
  if {$misses == 0 || $round > 3} {
    break
  }
  repair_design -slew_margin $slew_margin
  global_route -start_incremental
  legalize -max_displacement {150 150}
  global_route -end_incremental -congestion_report_file $dir/reports/12_congestion_final.rpt
}
close $slew_report
check_placement -verbose

estimate_parasitics -global_routing
report_corners $dir/reports/12_groute_corners.rpt
report_hierarchy_skew $dir/reports/12_groute_skew.rpt
report_placed $dir/reports/12_groute.rpt
report_advance $dir/reports/12_advance.rpt 889
write_db $dir/12_groute.odb
