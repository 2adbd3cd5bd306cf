// ============================================================================
// dbe_tile_pixel.sv : run scan to dose code of one pixel
// ============================================================================

module dbe_tile_pixel
  import dbe_pkg::*;
#(
  parameter int COLUMN = REACH
) (
  input  logic                                                  clk,
  input  logic                                                  advance,
  input  logic                                                  scan_en,
  input  logic [RAY_PX-1:0]                                     pixels,
  input  logic [SLICE-1:0]                                      outside,
  input  logic [TABLES-1:0][BINS-1:0][BINS-1:0][BIAS_BITS-1:0]  entries,
  input  logic [DOSE_BITS-1:0]                                  base_line,
  input  logic [DOSE_BITS-1:0]                                  base_space,
  input  logic                                                  orth_enable,
  input  logic                                                  diag_enable,
  output logic [DOSE_BITS-1:0]                                  dose
);

  // Edge 6
  logic                                scan_value;
  logic [RAYS-1:0][RUN_BITS-1:0]       run;
  logic [RAYS-1:0][RUN_BITS-1:0]       gap;

  // Edge 7
  logic                                bin_value;
  logic [AXES-1:0][BIN_INDEX_BITS-1:0] width_bin;
  logic [RAYS-1:0][BIN_INDEX_BITS-1:0] gap_bin;
  logic [RAYS-1:0]                     edge_found;

  // Edge 8
  logic                                lookup_value;
  logic [RAYS-1:0][BIAS_BITS-1:0]      bias;

  // Edge 9
  logic                                sum_value;
  logic signed [SUM_BITS-1:0]          orth_sum;
  logic signed [SUM_BITS-1:0]          diag_term;

  dbe_tile_ray_scan #(
    .COLUMN (COLUMN)
  ) ray_scan (
    .clk     (clk),
    .advance (advance),
    .scan_en (scan_en),
    .pixels  (pixels),
    .outside (outside),
    .value   (scan_value),
    .run     (run),
    .gap     (gap)
  );

  dbe_tile_edge_bin edge_bin (
    .clk        (clk),
    .advance    (advance),
    .scan_en    (scan_en),
    .value      (scan_value),
    .run        (run),
    .gap        (gap),
    .value_out  (bin_value),
    .width_bin  (width_bin),
    .gap_bin    (gap_bin),
    .edge_found (edge_found)
  );

  dbe_tile_lookup lookup (
    .clk        (clk),
    .advance    (advance),
    .scan_en    (scan_en),
    .entries    (entries),
    .value      (bin_value),
    .width_bin  (width_bin),
    .gap_bin    (gap_bin),
    .edge_found (edge_found),
    .value_out  (lookup_value),
    .bias       (bias)
  );

  dbe_tile_sum sum (
    .clk       (clk),
    .advance   (advance),
    .scan_en   (scan_en),
    .value     (lookup_value),
    .bias      (bias),
    .value_out (sum_value),
    .orth_sum  (orth_sum),
    .diag_term (diag_term)
  );

  dbe_tile_gray gray (
    .value       (sum_value),
    .orth_sum    (orth_sum),
    .diag_term   (diag_term),
    .base_line   (base_line),
    .base_space  (base_space),
    .orth_enable (orth_enable),
    .diag_enable (diag_enable),
    .dose        (dose)
  );

endmodule
