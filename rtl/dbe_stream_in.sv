// ============================================================================
// dbe_stream_in.sv : input register, framing and advance control
// ============================================================================

module dbe_stream_in
  import dbe_pkg::*;
#(
  localparam int SEGMENT_BITS = $clog2(SEGMENTS)
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,

  input  logic [SEG_PX-1:0]           s_pix_tdata,
  input  logic                        s_pix_tvalid,
  output logic                        s_pix_tready,
  input  logic                        s_pix_tlast,
  input  logic [1:0]                  s_pix_tuser,

  input  logic                        expose_en,
  input  logic                        room_q,
  input  logic                        owed_next,
  input  logic                        clear_framing_error,

  output logic                        advance,
  output logic                        take,
  output logic                        take_start,
  output logic                        take_final,
  output logic                        abort,
  output logic [SEG_PX-1:0]           pixels,
  output logic [SEGMENT_BITS-1:0]     segment,
  output logic [SEGMENT_BITS-1:0]     segment_next,
  output logic                        segment_zero,
  output logic                        segment_end,
  output logic                        framing_error
);

  localparam logic [SEGMENT_BITS-1:0] LAST_SEGMENT = SEGMENT_BITS'(SEGMENTS - 1);

  // Registered sources of the advance
  // step_q and take_q hold the decision for the state after the last edge,
  // so the advance is one gate from its three sources.
  logic expose_q;
  logic step_q;
  logic take_q;
  logic fault_q;
  logic drop_q;

  // Registered terms of the ready
  // ready_free_q = !in_valid | drop and ready_take_q = expose_q & take_q, each
  // loaded from the same next state as the registers that it copies, so the
  // port is two gates from its registers (see the ready below).
  logic ready_free_q;
  logic ready_take_q;

  // Pin register and skid
  localparam int PIN_BITS = SEG_PX + 3;
  logic                pin_valid_q;
  logic [PIN_BITS-1:0] pin_beat_q;
  logic                pin_skid_valid_q;
  logic [PIN_BITS-1:0] pin_skid_q;
  logic                pin_ready_q;
  logic [PIN_BITS-1:0] port_beat;
  logic                push;
  logic                pop;
  logic                pin_free;
  logic                pin_valid_next;
  logic                pin_skid_valid_next;

  // Beat offered to the input register
  logic              beat_valid;
  logic [SEG_PX-1:0] beat_pixels;
  logic              beat_start;
  logic              beat_final;
  logic              beat_last;
  logic              accept;

  // Input register
  logic              in_valid;
  logic [SEG_PX-1:0] in_pixels;
  logic              in_start;
  logic              in_final;
  logic              in_last;

  // Swath state
  logic                    swath_q;
  logic [SEGMENT_BITS-1:0] segment_q;
  logic                    framing_error_q;

  // Events of this cycle
  logic fault;
  logic drop;
  logic consume;
  logic transfer;

  // State after this edge
  logic valid_next;
  logic start_next;
  logic final_next;
  logic last_next;
  logic swath_next;
  logic zero_next;
  logic end_next;
  logic start_ok_next;
  logic framed_next;
  logic step_next;
  logic take_next;
  logic fault_next;
  logic drop_next;

  // ==========================================================================
  // Advance and handshake
  // ==========================================================================

  assign advance    = room_q & expose_q & step_q;
  assign take       = room_q & expose_q & take_q;
  assign fault      = expose_q & fault_q;
  assign drop       = expose_q & drop_q;
  assign consume    = take | drop;
  assign take_start = take & !swath_q;
  assign take_final = take & swath_q & in_final;
  assign abort      = fault & swath_q;

  // ==========================================================================
  // Pin register and skid, edge 0
  // ==========================================================================
  // Every s_pix_ input and the ready are registered at the west pins, so no
  // port path crosses the die to the framing logic and the advance sources
  // at the spine center. The ready is registered too, so a beat that arrives
  // while the input register is full waits in the skid. The distribution
  // register of the reset synchronizer gates the ready, so no beat is
  // accepted from the edge at which the core enters reset.

  assign s_pix_tready = pin_ready_q & !core_reset;
  assign port_beat    = {s_pix_tlast, s_pix_tuser, s_pix_tdata};
  assign push         = s_pix_tvalid & s_pix_tready;
  assign pop          = pin_valid_q & accept;
  assign pin_free     = !pin_valid_q | pop;

  assign pin_valid_next      = !pin_free | pin_skid_valid_q | push;
  assign pin_skid_valid_next = pin_skid_valid_q ? !pin_free : push & !pin_free;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pin_valid_q      <= 1'b0;
      pin_skid_valid_q <= 1'b0;
      pin_ready_q      <= 1'b1;
    end else begin
      pin_valid_q      <= pin_valid_next;
      pin_skid_valid_q <= pin_skid_valid_next;
      pin_ready_q      <= !pin_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_free)
      pin_beat_q <= pin_skid_valid_q ? pin_skid_q : port_beat;
    if (!pin_skid_valid_q)
      pin_skid_q <= port_beat;
  end

  assign beat_valid = pin_valid_q;
  assign {beat_last, beat_final, beat_start, beat_pixels} = pin_beat_q;

  // ==========================================================================
  // Input register, edge 1
  // ==========================================================================
  // !in_valid | consume is taken from ready_free_q, ready_take_q and room_q,
  // which are two gates from the pin register's enable.

  assign accept   = !core_reset & (ready_free_q | (room_q & ready_take_q));
  assign transfer = beat_valid & accept;

  dbe_gated_register #(
    .WIDTH (SEG_PX + 3)
  ) u_input (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .data_in     ({beat_last, beat_final, beat_start, beat_pixels}),
    .data_out    ({in_last, in_final, in_start, in_pixels})
  );

  // Blank beats are space
  assign pixels = in_pixels & {SEG_PX{take_q}};

  // ==========================================================================
  // Next state
  // ==========================================================================

  assign valid_next   = transfer | (in_valid & !consume);
  assign start_next   = accept ? beat_start : in_start;
  assign final_next   = accept ? beat_final : in_final;
  assign last_next    = accept ? beat_last : in_last;
  assign segment_next = segment_q + SEGMENT_BITS'(advance);
  assign zero_next    = segment_next == '0;
  assign end_next     = segment_next == LAST_SEGMENT;
  assign swath_next   = take_start | (swath_q & !take_final & !fault);

  // Framing of the held beat at the segment it would be taken as
  assign start_ok_next = start_next & !last_next & !final_next;
  assign framed_next   = !start_next & (last_next == end_next) & (end_next | !final_next);

  // Decision for the next cycle
  // In a swath the held beat is taken or is a framing error. Between swaths
  // a swath start waits for segment 0, and blank beats run while doses are
  // owed or the line is unfinished.
  assign take_next  = valid_next & (swath_next ? framed_next : start_ok_next & zero_next);
  assign step_next  = take_next | (!swath_next & (owed_next | !zero_next));
  assign fault_next = valid_next & (swath_next ? !framed_next : start_next & !start_ok_next);
  assign drop_next  = valid_next & !start_ok_next & (!swath_next | !framed_next);

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk)
    expose_q <= expose_en;

  // Without a reset: after the second reset edge in_valid, take_q and drop_q
  // are 0, so these hold 1 and 0 as the copied registers do, and the core
  // reset holds the ready low until then.
  always_ff @(posedge clk) begin
    ready_free_q <= !valid_next | (expose_en & drop_next);
    ready_take_q <= expose_en & take_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid  <= 1'b0;
      swath_q   <= 1'b0;
      segment_q <= '0;
      step_q    <= 1'b0;
      take_q    <= 1'b0;
      fault_q   <= 1'b0;
      drop_q    <= 1'b0;
    end else begin
      in_valid  <= valid_next;
      swath_q   <= swath_next;
      segment_q <= segment_next;
      step_q    <= step_next;
      take_q    <= take_next;
      fault_q   <= fault_next;
      drop_q    <= drop_next;
    end
  end

  // Framing error, sticky
  always_ff @(posedge clk) begin
    if (core_reset)
      framing_error_q <= 1'b0;
    else if (fault)
      framing_error_q <= 1'b1;
    else if (clear_framing_error)
      framing_error_q <= 1'b0;
  end

  assign segment       = segment_q;
  assign segment_zero  = segment_q == '0;
  assign segment_end   = segment_q == LAST_SEGMENT;
  assign framing_error = framing_error_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The ready's registered terms match its four-gate form from the second
  // reset edge on. reset_edges_q serves only this check, so synthesis
  // removes it with the assertion.
  logic [1:0] reset_edges_q = '0;

  always_ff @(posedge clk) begin
    if (core_reset)
      reset_edges_q <= {reset_edges_q[0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!core_reset && reset_edges_q[1])
      ready_terms : assert (accept == (!in_valid | consume));
  end

endmodule
