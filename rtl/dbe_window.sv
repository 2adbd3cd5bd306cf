// ============================================================================
// dbe_window.sv : window register and tile slices
// ============================================================================

module dbe_window
  import dbe_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           advance,
  input  logic [SEG_PX-1:0][ROWS-1:0]    segment_rows,
  input  logic [ROWS-1:0]                row_visible,
  input  logic                           segment_zero,
  input  logic                           segment_end,
  output logic [TILES-1:0][RAY_PX-1:0]   tile_pixels,
  output logic [TILES-1:0][SLICE-1:0]    tile_outside
);

  localparam int SEGMENT_GROUPS = 6;
  localparam int HALO_GROUPS    = 2;
  localparam int WINDOW_GROUPS  = 8;

  // Window bits that some tile reads, with the outside flag as row 15. The
  // halo and window keep only these, so that no register goes unread.
  function automatic bit window_kept(input int row, input int column);
    if (row == ROWS)
      return column < REACH || column >= REACH + SEG_PX;
    for (int tile = 0; tile < TILES; tile++)
      if (column >= 2 * tile && column < 2 * tile + SLICE && on_ray(row, column - 2 * tile))
        return 1'b1;
    return 1'b0;
  endfunction

  // Beat mask: {segment 127, segment 0, visible rows}
  logic [ROWS+1:0]                 mask_1;
  logic [ROWS+1:0]                 mask_2;
  logic [ROWS-1:0]                 row_mask;
  logic                            left_outside;
  logic                            right_outside;

  logic [SEG_PX-1:0][ROWS-1:0]     previous;
  logic [REACH-1:0][ROWS-1:0]      halo;

  // Each window column carries its rows and its outside flag on top
  logic [WIN_COLS-1:0][ROWS:0]     window_next;
  logic [WIN_COLS-1:0][ROWS:0]     window;

  // ==========================================================================
  // Beat mask, edges 1 and 2
  // ==========================================================================

  dbe_gated_register #(
    .WIDTH (ROWS + 2)
  ) u_mask_1 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .data_in     ({segment_end, segment_zero, row_visible}),
    .data_out    (mask_1)
  );

  dbe_gated_register #(
    .WIDTH (ROWS + 2)
  ) u_mask_2 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .data_in     (mask_1),
    .data_out    (mask_2)
  );

  // ==========================================================================
  // Previous segment, edge 3
  // ==========================================================================

  for (genvar group = 0; group < SEGMENT_GROUPS; group++) begin : gen_previous
    localparam int FIRST = group * SEG_PX / SEGMENT_GROUPS;
    localparam int LAST  = (group + 1) * SEG_PX / SEGMENT_GROUPS - 1;

    dbe_gated_register #(
      .WIDTH ((LAST - FIRST + 1) * ROWS)
    ) u_register (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .data_in     (segment_rows[LAST:FIRST]),
      .data_out    (previous[LAST:FIRST])
    );
  end

  // ==========================================================================
  // Left halo, edge 3
  // ==========================================================================
  // The last seven columns of the segment before the previous one.

  for (genvar group = 0; group < HALO_GROUPS; group++) begin : gen_halo
    localparam int FIRST = group * REACH / HALO_GROUPS;
    localparam int LAST  = (group + 1) * REACH / HALO_GROUPS - 1;

    logic halo_clk;

    dbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (halo_clk)
    );

    for (genvar column = FIRST; column <= LAST; column++) begin : gen_column
      for (genvar row = 0; row < ROWS; row++) begin : gen_row
        if (window_kept(row, column)) begin : gen_bit
          logic bit_q;

          always_ff @(posedge halo_clk)
            bit_q <= previous[SEG_PX-REACH+column][row];

          assign halo[column][row] = bit_q;
        end else begin : gen_unread
          assign halo[column][row] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Window, edge 4
  // ==========================================================================
  // Columns 0 to 6 come from the halo, 7 to 38 from the previous segment and
  // 39 to 45 from the segment register, which already holds segment s+1.

  assign row_mask      = mask_2[ROWS-1:0];
  assign left_outside  = mask_2[ROWS];
  assign right_outside = mask_2[ROWS+1];

  for (genvar column = 0; column < WIN_COLS; column++) begin : gen_column
    if (column < REACH) begin : gen_left
      assign window_next[column] = {left_outside, halo[column] & row_mask};
    end else if (column < REACH + SEG_PX) begin : gen_middle
      assign window_next[column] = {1'b0, previous[column-REACH] & row_mask};
    end else begin : gen_right
      assign window_next[column] = {right_outside, segment_rows[column-REACH-SEG_PX] & row_mask};
    end
  end

  for (genvar group = 0; group < WINDOW_GROUPS; group++) begin : gen_window
    localparam int FIRST = group * WIN_COLS / WINDOW_GROUPS;
    localparam int LAST  = (group + 1) * WIN_COLS / WINDOW_GROUPS - 1;

    logic window_clk;

    dbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    for (genvar column = FIRST; column <= LAST; column++) begin : gen_column
      for (genvar row = 0; row <= ROWS; row++) begin : gen_row
        if (window_kept(row, column)) begin : gen_bit
          logic bit_q;

          always_ff @(posedge window_clk)
            bit_q <= window_next[column][row];

          assign window[column][row] = bit_q;
        end else begin : gen_unread
          assign window[column][row] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Tile slices
  // ==========================================================================
  // Tile k reads window columns 2k to 2k+15, and only the pixels on a ray.

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    for (genvar column = 0; column < SLICE; column++) begin : gen_column
      if (on_ray(row, column)) begin : gen_tap
        localparam int INDEX = ray_index(row, column);

        for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
          assign tile_pixels[tile][INDEX] = window[2*tile+column][row];
        end
      end
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_outside
    for (genvar column = 0; column < SLICE; column++) begin : gen_column
      assign tile_outside[tile][column] = window[2*tile+column][ROWS];
    end
  end

endmodule
