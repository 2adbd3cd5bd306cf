// ============================================================================
// dbe_line_store.sv : SRAM line store and segment register
// ============================================================================

module dbe_line_store
  import dbe_pkg::*;
#(
  localparam int SEGMENT_BITS = $clog2(SEGMENTS)
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         advance,
  input  logic [SEGMENT_BITS-1:0]      segment,
  input  logic [SEG_PX-1:0]            pixels,
  output logic [SEG_PX-1:0][ROWS-1:0]  segment_rows
);

  localparam int HALF   = SEG_PX / 2;
  localparam int WORD   = HALF * (ROWS + 1);
  localparam int GROUPS = 6;

  logic                          even_bank;
  logic [SEGMENT_BITS-2:0]       even_address;
  logic [SEGMENT_BITS-2:0]       odd_address;
  logic [WORD-1:0]               read_a;
  logic [WORD-1:0]               read_b;
  logic [WORD-1:0]               read_c;
  logic [WORD-1:0]               read_d;
  logic [WORD-1:0]               stored_low;
  logic [WORD-1:0]               stored_high;
  logic [WORD-1:0]               write_low;
  logic [WORD-1:0]               write_high;
  logic [SEG_PX-1:0][ROWS-1:0]   rows_next;

  // ==========================================================================
  // Bank schedule
  // ==========================================================================
  // The advance that takes segment s writes the bank of s back and reads the
  // other bank for segment s+1, so every SRAM is accessed at most once per
  // advance and its read data is held through a stall.

  assign even_bank    = !segment[0];
  assign odd_address  = segment[SEGMENT_BITS-1:1];
  assign even_address = segment[SEGMENT_BITS-1:1] + (SEGMENT_BITS-1)'(segment[0]);

  // ==========================================================================
  // Read, shift by one line, write back
  // ==========================================================================
  // Bit 16a + c of a word is column c of the line of age a.

  assign stored_low  = even_bank ? read_a : read_c;
  assign stored_high = even_bank ? read_b : read_d;
  assign write_low   = {stored_low[WORD-HALF-1:0], pixels[HALF-1:0]};
  assign write_high  = {stored_high[WORD-HALF-1:0], pixels[SEG_PX-1:HALF]};

  // Even segments, columns 0 to 15
  dbe_sram_64x256 u_sram_a (
    .clk     (clk),
    .ce_in   (advance),
    .we_in   (even_bank),
    .addr_in (even_address),
    .wd_in   (write_low),
    .rd_out  (read_a)
  );

  // Even segments, columns 16 to 31
  dbe_sram_64x256 u_sram_b (
    .clk     (clk),
    .ce_in   (advance),
    .we_in   (even_bank),
    .addr_in (even_address),
    .wd_in   (write_high),
    .rd_out  (read_b)
  );

  // Odd segments, columns 0 to 15
  dbe_sram_64x256 u_sram_c (
    .clk     (clk),
    .ce_in   (advance),
    .we_in   (!even_bank),
    .addr_in (odd_address),
    .wd_in   (write_low),
    .rd_out  (read_c)
  );

  // Odd segments, columns 16 to 31
  dbe_sram_64x256 u_sram_d (
    .clk     (clk),
    .ce_in   (advance),
    .we_in   (!even_bank),
    .addr_in (odd_address),
    .wd_in   (write_high),
    .rd_out  (read_d)
  );

  // ==========================================================================
  // Segment register, edge 2
  // ==========================================================================
  // Row j holds line L-15+j, which is age 14-j of the word read.

  for (genvar column = 0; column < HALF; column++) begin : gen_column
    for (genvar row = 0; row < ROWS; row++) begin : gen_row
      assign rows_next[column][row]        = stored_low[HALF*(ROWS-1-row) + column];
      assign rows_next[column + HALF][row] = stored_high[HALF*(ROWS-1-row) + column];
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_segment
    localparam int FIRST = group * SEG_PX / GROUPS;
    localparam int LAST  = (group + 1) * SEG_PX / GROUPS - 1;

    dbe_gated_register #(
      .WIDTH ((LAST - FIRST + 1) * ROWS)
    ) u_register (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .data_in     (rows_next[LAST:FIRST]),
      .data_out    (segment_rows[LAST:FIRST])
    );
  end

endmodule
