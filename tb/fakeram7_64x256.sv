// ============================================================================
// fakeram7_64x256.sv : simulation model of the 64 x 256 SRAM
// ============================================================================

// rd_out changes only on a read. It holds its value through a write cycle
// and through every cycle with ce_in low.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

  // Clock phase
  // Every input is driven from clk registers, so it may change only at the
  // time of this clock pin's rising edge. Without delays, a clock pin that
  // rises with the falling edge of clk samples the same values one half
  // period earlier and no dose shows it, so the phase is checked here.
  realtime last_rise    = -1.0;
  bit      phase_failed = 1'b0;

  always @(posedge clk)
    last_rise = $realtime;

  always @(addr_in or we_in or wd_in or ce_in) begin
    if (last_rise >= 0.0 && $realtime != last_rise && !phase_failed) begin
      phase_failed = 1'b1;
      $error("%m: inputs changed %0.3f ns after the clock pin's rising edge, so the pin is not in phase with the registers that drive them",
             $realtime - last_rise);
    end
  end

endmodule
