# ============================================================================
# dbe_top_func.sdc : engine constraints, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set period      889
set ring_period 10000

create_clock -name clk      -period $period      [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The window SRAMs have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# The tile's views give their input pins no slew limit, so the cells' own
# 320 ps is set on the whole design, tile pins included.
set_max_transition 320 [current_design]

# Scan enable held low
# Capture runs through the scan flops' D pins and the clock gates' own
# enables, so shift paths and the gates' test enable are left out here.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them ends on the first stage
# of a dbe_sync (request, acknowledge, framing error) or on a core register
# loaded from the held update word only after the synchronized request, so
# each is bounded at one core period without clock latency and has no hold
# relation.

# Ring to core: request and update word
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: acknowledge and framing error
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous and go only to the first stage of their
# synchronizer, so they are bounded like the crossings.

# Core reset into its synchronizer
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# Core reset: asynchronous, no hold relation
set_false_path -hold -from [get_ports rst_n]

# Ring reset into its synchronizer
set_max_delay $period -ignore_clock_latency -from [get_ports ring_rst_n]
# Ring reset: asynchronous, no hold relation
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Pixel stream, west edge
# ----------------------------------------------------------------------------

set pixel_in [get_ports {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser*}]
set_input_delay  {*}$core -max 356 $pixel_in
set_input_delay  {*}$core -min 0   $pixel_in
set_output_delay {*}$core -max 356 [get_ports s_pix_tready]
set_output_delay {*}$core -min 0   [get_ports s_pix_tready]

# ----------------------------------------------------------------------------
# Dose stream, east edge
# ----------------------------------------------------------------------------

set dose_out [get_ports {m_dose_tdata* m_dose_tvalid m_dose_tlast m_dose_tuser*}]
set_input_delay  {*}$core -max 444 [get_ports m_dose_tready]
set_input_delay  {*}$core -min 0   [get_ports m_dose_tready]
set_output_delay {*}$core -max 444 $dose_out
set_output_delay {*}$core -min 0   $dose_out

# ----------------------------------------------------------------------------
# Exposure enable
# ----------------------------------------------------------------------------

set_input_delay {*}$core -max 400 [get_ports expose_en]
set_input_delay {*}$core -min 0   [get_ports expose_en]

# ----------------------------------------------------------------------------
# Configuration ring, on ring_clk
# ----------------------------------------------------------------------------

set ring_in [get_ports {ring_sdi ring_shift ring_update}]
set_input_delay  {*}$ring -max 4500 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4500 [get_ports ring_sdo]
set_output_delay {*}$ring -min 0    [get_ports ring_sdo]

# ----------------------------------------------------------------------------
# Scan ports, half the period
# ----------------------------------------------------------------------------

# The chain of ring_clk's flops shifts on ring_clk, so its two ports take
# the ring's budgets.
source constraints/dbe_top_ring_chain.tcl

set_input_delay  {*}$core -max [expr {0.5 * $period}] $clk_scan_in
set_input_delay  {*}$core -min 0                      $clk_scan_in
set_output_delay {*}$core -max [expr {0.5 * $period}] $clk_scan_out
set_output_delay {*}$core -min 0                      $clk_scan_out
if {[llength $ring_scan_in] > 0} {
  set_input_delay  {*}$ring -max [expr {0.5 * $ring_period}] $ring_scan_in
  set_input_delay  {*}$ring -min 0                            $ring_scan_in
  set_output_delay {*}$ring -max [expr {0.5 * $ring_period}] $ring_scan_out
  set_output_delay {*}$ring -min 0                            $ring_scan_out
}
