// ============================================================================
// dbe_top.sv : density bias engine, one optical head
// ============================================================================

module dbe_top
  import dbe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [SEG_PX-1:0]            s_pix_tdata,
  input  logic                         s_pix_tvalid,
  output logic                         s_pix_tready,
  input  logic                         s_pix_tlast,
  input  logic [1:0]                   s_pix_tuser,

  output logic [SEG_PX*DOSE_BITS-1:0]  m_dose_tdata,
  output logic                         m_dose_tvalid,
  input  logic                         m_dose_tready,
  output logic                         m_dose_tlast,
  output logic [1:0]                   m_dose_tuser,

  input  logic                         expose_en,

  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         ring_sdi,
  output logic                         ring_sdo,
  input  logic                         ring_shift,
  input  logic                         ring_update,

  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int SEGMENT_BITS = $clog2(SEGMENTS);

  // Resets
  logic                                core_reset;
  logic                                ring_reset;

  // Ring transfer
  logic                                transfer_req;
  logic                                transfer_ack;
  logic [23:0]                         update_word;
  logic                                clear_framing_error;
  logic                                framing_error;

  // Configuration and table broadcast
  logic [DOSE_BITS-1:0]                cfg_base_line;
  logic [DOSE_BITS-1:0]                cfg_base_space;
  logic                                cfg_orth_enable;
  logic                                cfg_diag_enable;
  logic                                tbl_write;
  logic [1:0]                          tbl_table;
  logic [BIN_BITS-1:0]                 tbl_width;
  logic [BIN_BITS-1:0]                 tbl_gap;
  logic [BIAS_BITS-1:0]                tbl_bias;

  // Stream control
  logic                                advance;
  logic                                take;
  logic                                take_start;
  logic                                take_final;
  logic                                abort;
  logic                                room_q;
  logic                                owed_next;
  logic [SEG_PX-1:0]                   pixels;
  logic [SEGMENT_BITS-1:0]             segment;
  logic [SEGMENT_BITS-1:0]             segment_next;
  logic                                segment_zero;
  logic                                segment_end;

  // Beat flags
  logic [ROWS-1:0]                     row_visible;
  logic                                presented;
  logic                                mark_first;
  logic                                mark_final;
  logic                                mark_open;

  // Window and doses
  logic [SEG_PX-1:0][ROWS-1:0]         segment_rows;
  logic [TILES-1:0][RAY_PX-1:0]        tile_pixels;
  logic [TILES-1:0][SLICE-1:0]         tile_outside;
  logic [TILES-1:0][2*DOSE_BITS-1:0]   doses;

  // ==========================================================================
  // Resets
  // ==========================================================================

  dbe_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  dbe_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_out  (ring_reset)
  );

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  dbe_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_sdi         (ring_sdi),
    .ring_sdo         (ring_sdo),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .transfer_req     (transfer_req),
    .transfer_ack_in  (transfer_ack),
    .update_word      (update_word),
    .framing_error_in (framing_error)
  );

  dbe_ring_core u_ring_core (
    .clk                 (clk),
    .core_reset          (core_reset),
    .transfer_req_in     (transfer_req),
    .transfer_ack        (transfer_ack),
    .update_word         (update_word),
    .cfg_base_line       (cfg_base_line),
    .cfg_base_space      (cfg_base_space),
    .cfg_orth_enable     (cfg_orth_enable),
    .cfg_diag_enable     (cfg_diag_enable),
    .tbl_write           (tbl_write),
    .tbl_table           (tbl_table),
    .tbl_width           (tbl_width),
    .tbl_gap             (tbl_gap),
    .tbl_bias            (tbl_bias),
    .clear_framing_error (clear_framing_error)
  );

  // ==========================================================================
  // Stream control and line tags
  // ==========================================================================

  dbe_stream_in u_stream_in (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .s_pix_tdata         (s_pix_tdata),
    .s_pix_tvalid        (s_pix_tvalid),
    .s_pix_tready        (s_pix_tready),
    .s_pix_tlast         (s_pix_tlast),
    .s_pix_tuser         (s_pix_tuser),
    .expose_en           (expose_en),
    .room_q              (room_q),
    .owed_next           (owed_next),
    .clear_framing_error (clear_framing_error),
    .advance             (advance),
    .take                (take),
    .take_start          (take_start),
    .take_final          (take_final),
    .abort               (abort),
    .pixels              (pixels),
    .segment             (segment),
    .segment_next        (segment_next),
    .segment_zero        (segment_zero),
    .segment_end         (segment_end),
    .framing_error       (framing_error)
  );

  dbe_line_tags u_line_tags (
    .clk          (clk),
    .core_reset   (core_reset),
    .advance      (advance),
    .take         (take),
    .take_start   (take_start),
    .take_final   (take_final),
    .abort        (abort),
    .segment_zero (segment_zero),
    .segment_end  (segment_end),
    .segment_next (segment_next),
    .row_visible  (row_visible),
    .presented    (presented),
    .mark_first   (mark_first),
    .mark_final   (mark_final),
    .mark_open    (mark_open),
    .owed_next    (owed_next)
  );

  // ==========================================================================
  // Line store and window, edges 1 to 3
  // ==========================================================================

  dbe_line_store u_line_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .segment      (segment),
    .pixels       (pixels),
    .segment_rows (segment_rows)
  );

  dbe_window u_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .segment_rows (segment_rows),
    .row_visible  (row_visible),
    .segment_zero (segment_zero),
    .segment_end  (segment_end),
    .tile_pixels  (tile_pixels),
    .tile_outside (tile_outside)
  );

  // ==========================================================================
  // Tiles, edges 4 to 9
  // ==========================================================================

  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    dbe_tile u_tile (
      .clk             (clk),
      .ctl_advance     (advance),
      .win_pixels      (tile_pixels[k]),
      .win_outside     (tile_outside[k]),
      .tbl_write       (tbl_write),
      .tbl_table       (tbl_table),
      .tbl_width       (tbl_width),
      .tbl_gap         (tbl_gap),
      .tbl_bias        (tbl_bias),
      .cfg_base_line   (cfg_base_line),
      .cfg_base_space  (cfg_base_space),
      .cfg_orth_enable (cfg_orth_enable),
      .cfg_diag_enable (cfg_diag_enable),
      .dose_codes      (doses[k]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[TILE_CHAINS*k +: TILE_CHAINS]),
      .scan_out        (scan_out[TILE_CHAINS*k +: TILE_CHAINS])
    );
  end

  // The top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // ==========================================================================
  // Output, edge 11
  // ==========================================================================

  dbe_output u_output (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .advance       (advance),
    .take_start    (take_start),
    .abort         (abort),
    .presented     (presented),
    .mark_first    (mark_first),
    .mark_final    (mark_final),
    .mark_end      (segment_end),
    .mark_open     (mark_open),
    .doses         (doses),
    .room_q        (room_q),
    .m_dose_tdata  (m_dose_tdata),
    .m_dose_tvalid (m_dose_tvalid),
    .m_dose_tready (m_dose_tready),
    .m_dose_tlast  (m_dose_tlast),
    .m_dose_tuser  (m_dose_tuser)
  );

endmodule
