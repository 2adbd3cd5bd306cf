// ============================================================================
// dbe_tile.sv : density bias tile, two output pixels
// ============================================================================

module dbe_tile
  import dbe_pkg::*;
(
  input  logic                   clk,
  input  logic                   ctl_advance,
  input  logic [RAY_PX-1:0]      win_pixels,
  input  logic [SLICE-1:0]       win_outside,
  input  logic                   tbl_write,
  input  logic [1:0]             tbl_table,
  input  logic [BIN_BITS-1:0]    tbl_width,
  input  logic [BIN_BITS-1:0]    tbl_gap,
  input  logic [BIAS_BITS-1:0]   tbl_bias,
  input  logic [DOSE_BITS-1:0]   cfg_base_line,
  input  logic [DOSE_BITS-1:0]   cfg_base_space,
  input  logic                   cfg_orth_enable,
  input  logic                   cfg_diag_enable,
  output logic [2*DOSE_BITS-1:0] dose_codes,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic [RAY_PX-1:0]                                     pixels;
  logic [SLICE-1:0]                                      outside;
  logic [TABLES-1:0][BINS-1:0][BINS-1:0][BIAS_BITS-1:0]  entries;
  logic [1:0][DOSE_BITS-1:0]                             dose_next;
  logic                                                  dose_clk;
  logic                                                  table_write;
  logic [1:0]                                            table_select;
  logic [BIN_BITS-1:0]                                   table_width;
  logic [BIN_BITS-1:0]                                   table_gap;
  logic [BIAS_BITS-1:0]                                  table_bias;
  logic [DOSE_BITS-1:0]                                  base_line;
  logic [DOSE_BITS-1:0]                                  base_space;
  logic                                                  orth_enable;
  logic                                                  diag_enable;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // Edge 5
  dbe_tile_input window (
    .clk         (clk),
    .advance     (ctl_advance),
    .scan_en     (scan_en),
    .win_pixels  (win_pixels),
    .win_outside (win_outside),
    .pixels      (pixels),
    .outside     (outside)
  );

  // Broadcast input registers
  // The table and configuration buses are registered at the tile's edge
  // because their port budget counts from the mean clock arrival, which
  // the early-clocked row gates and dose register cannot meet directly.
  always_ff @(posedge clk) begin
    table_write  <= tbl_write;
    table_select <= tbl_table;
    table_width  <= tbl_width;
    table_gap    <= tbl_gap;
    table_bias   <= tbl_bias;
    base_line    <= cfg_base_line;
    base_space   <= cfg_base_space;
    orth_enable  <= cfg_orth_enable;
    diag_enable  <= cfg_diag_enable;
  end

  dbe_tile_bias_table bias_table (
    .clk       (clk),
    .scan_en   (scan_en),
    .tbl_write (table_write),
    .tbl_table (table_select),
    .tbl_width (table_width),
    .tbl_gap   (table_gap),
    .tbl_bias  (table_bias),
    .entries   (entries)
  );

  // Edges 6 to 9, pixels 2k and 2k+1 at slice columns 7 and 8
  for (genvar p = 0; p < 2; p++) begin : pixel
    dbe_tile_pixel #(
      .COLUMN (REACH + p)
    ) pipe (
      .clk         (clk),
      .advance     (ctl_advance),
      .scan_en     (scan_en),
      .pixels      (pixels),
      .outside     (outside),
      .entries     (entries),
      .base_line   (base_line),
      .base_space  (base_space),
      .orth_enable (orth_enable),
      .diag_enable (diag_enable),
      .dose        (dose_next[p])
    );
  end

  // Edge 10
  dbe_clock_gate dose_gate (
    .clk         (clk),
    .enable      (ctl_advance),
    .test_enable (scan_en),
    .gated_clk   (dose_clk)
  );

  always_ff @(posedge dose_clk)
    dose_codes <= dose_next;

endmodule
