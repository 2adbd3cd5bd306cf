// ============================================================================
// dbe_output.sv : beat flags, output register and skid
// ============================================================================

module dbe_output
  import dbe_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,
  input  logic                         advance,
  input  logic                         take_start,
  input  logic                         abort,

  // Flags of the beat taken at this advance
  input  logic                         presented,
  input  logic                         mark_first,
  input  logic                         mark_final,
  input  logic                         mark_end,
  input  logic                         mark_open,

  input  logic [SEG_PX*DOSE_BITS-1:0]  doses,
  output logic                         room_q,

  output logic [SEG_PX*DOSE_BITS-1:0]  m_dose_tdata,
  output logic                         m_dose_tvalid,
  input  logic                         m_dose_tready,
  output logic                         m_dose_tlast,
  output logic [1:0]                   m_dose_tuser
);

  // Edges 2 to 10, matching the tile's five advances from win_ to dose_codes
  localparam int STAGES = 9;
  localparam int BEAT   = SEG_PX * DOSE_BITS + 3;
  localparam int SPLIT  = BEAT / 2;

  // Beat flags of each stage
  // marks: {tlast, tuser[1], tuser[0]}. open: the center line belongs to the
  // latest swath, whose abort drops the beat.
  logic [STAGES-1:0]         presented_q;
  logic [STAGES-1:0]         open_q;
  logic [STAGES-1:0][2:0]    marks_q;
  logic [STAGES-1:0]         open_next;
  logic [STAGES-1:0][2:0]    marks_next;

  // Output register and skid
  logic                      out_valid;
  logic                      skid_valid;
  logic [BEAT-1:0]           out_beat;
  logic [BEAT-1:0]           skid_beat;
  logic [BEAT-1:0]           new_beat;
  logic [BEAT-1:0]           out_next;
  logic                      load;
  logic                      remaining;
  logic                      out_load;
  logic                      skid_load;
  logic [BEAT-1:0]           out_data;
  logic                      out_valid_next;
  logic                      skid_valid_next;

  // ==========================================================================
  // Beat flags, edges 2 to 10
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset)
      presented_q <= '0;
    else if (advance)
      presented_q <= {presented_q[STAGES-2:0], presented};
    else if (abort)
      presented_q <= presented_q & ~open_q;
  end

  // A swath start leaves every beat in flight to an older swath
  assign open_next  = {open_q[STAGES-2:0] & {(STAGES-1){!take_start}}, mark_open};
  assign marks_next = {marks_q[STAGES-2:0], {mark_end, mark_final, mark_first}};

  dbe_gated_register #(
    .WIDTH (STAGES * 4)
  ) u_flags (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .data_in     ({open_next, marks_next}),
    .data_out    ({open_q, marks_q})
  );

  // ==========================================================================
  // Output register and one-beat skid, edge 11
  // ==========================================================================
  // Both follow the raw m_dose_tready. room_q lags the port by one cycle, so
  // at most one advance delivers a beat that the formatter has not taken.
  //
  // m_dose_tready reaches no clock gate. Its budget counts from the mean
  // clock arrival, and a clock gate is clocked earlier than the registers
  // behind it, so the gates' enables take only registered terms: the output
  // register is enabled whenever a beat is due (skid_valid | load) and holds
  // a stalled beat through its data mux, and the skid takes every loaded
  // beat, which is read only while skid_valid says that it holds one.

  assign new_beat  = {marks_q[STAGES-1], doses};
  assign load      = advance & presented_q[STAGES-1];
  assign remaining = out_valid & !m_dose_tready;
  assign out_load  = skid_valid | load;
  assign skid_load = load;
  assign out_next  = skid_valid ? skid_beat : new_beat;
  assign out_data  = remaining ? out_beat : out_next;

  assign out_valid_next  = remaining | skid_valid | load;
  assign skid_valid_next = (remaining & (skid_valid | load)) | (skid_valid & load);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      room_q     <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      room_q     <= m_dose_tready | (!out_valid_next & !skid_valid_next);
    end
  end

  dbe_gated_register #(
    .WIDTH (SPLIT)
  ) u_out_low (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .data_in     (out_data[SPLIT-1:0]),
    .data_out    (out_beat[SPLIT-1:0])
  );

  dbe_gated_register #(
    .WIDTH (BEAT - SPLIT)
  ) u_out_high (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .data_in     (out_data[BEAT-1:SPLIT]),
    .data_out    (out_beat[BEAT-1:SPLIT])
  );

  dbe_gated_register #(
    .WIDTH (SPLIT)
  ) u_skid_low (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .data_in     (new_beat[SPLIT-1:0]),
    .data_out    (skid_beat[SPLIT-1:0])
  );

  dbe_gated_register #(
    .WIDTH (BEAT - SPLIT)
  ) u_skid_high (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .data_in     (new_beat[BEAT-1:SPLIT]),
    .data_out    (skid_beat[BEAT-1:SPLIT])
  );

  // The core reset drops the valid from the edge at which it is asserted
  assign m_dose_tvalid = out_valid & !core_reset;
  // The output register has no reset, so the markers are qualified by valid
  // to keep them known from reset on.
  assign m_dose_tdata = out_beat[SEG_PX*DOSE_BITS-1:0];
  assign m_dose_tuser = out_beat[BEAT-2 -: 2] & {2{m_dose_tvalid}};
  assign m_dose_tlast = out_beat[BEAT-1] & m_dose_tvalid;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // stalled_q and stalled_beat_q serve only the hold check, so synthesis
  // removes them with the assertions.

  logic            stalled_q;
  logic [BEAT-1:0] stalled_beat_q;

  always_ff @(posedge clk) begin
    stalled_q      <= m_dose_tvalid & !m_dose_tready;
    stalled_beat_q <= out_beat;
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      skid_overflow : assert (!(remaining && skid_valid && load));
      dose_held : assert (!stalled_q || (m_dose_tvalid && out_beat == stalled_beat_q));
    end
  end

endmodule
