// Cuts footprints into pieces of at most four by four tiles.
module rfs_splitter
  import rfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     footprint_valid,
  input  footprint_t               footprint,
  output logic                     footprint_ready,
  input  logic [1:0]               ctu_size,       // 0: 32, 1: 64, 2: 128 rows
  input  logic [3:0]               filter_margin,  // luma rows
  input  logic                     free_valid,
  input  logic [ENTRY_BITS-1:0]    free_entry,
  output logic                     alloc_valid,
  output piece_t                   alloc_piece,
  output logic                     lookup_valid,
  output lookup_t                  lookup,
  input  logic                     lookup_ready
);

  // WALK STATE
  logic        walking;                        // the footprint's first piece has been made
  logic        in_piece;                       // the next row continues the last lookup's piece
  logic [1:0]  plane_reg;                      // next piece's plane, column group and row
  logic [10:0] col_reg;
  logic [11:0] row_reg;
  logic [10:0] cols_left_reg;                  // tile columns after col_reg in its plane
  logic [11:0] rows_left_reg;                  // tile rows after row_reg in its group
  logic [11:0] bottom_reg;                     // lowest tile row of the next piece
  logic [1:0]  piece_rows_m1;
  logic        piece_unit_last;

  // FIRST PIECE OF A FOOTPRINT
  // Taken straight from the footprint register, so the unit's first lookup row
  // leaves in the cycle after the footprint arrives.
  logic         fresh;
  logic [1:0]   first_plane;
  plane_range_t first_range;
  logic [10:0]  first_cols_left;
  logic [11:0]  first_rows_left;
  logic [11:0]  luma_rows_left;
  logic [11:0]  chroma_rows_left;
  logic [10:0]  chroma_cols_left;

  assign fresh = ~walking;
  assign first_plane = footprint.planes[0] ? 2'd0 : 2'd1;
  assign first_range = footprint.planes[0] ? footprint.luma : footprint.chroma;
  assign first_cols_left = first_range.col_last - first_range.col_first;
  assign first_rows_left = first_range.row_last - first_range.row_first;
  assign luma_rows_left = footprint.luma.row_last - footprint.luma.row_first;
  assign chroma_rows_left = footprint.chroma.row_last - footprint.chroma.row_first;
  assign chroma_cols_left = footprint.chroma.col_last - footprint.chroma.col_first;

  // CURRENT PIECE
  logic [1:0]   plane;
  plane_range_t range;
  logic [10:0]  col;
  logic [11:0]  row;
  logic [10:0]  cols_left;
  logic [11:0]  rows_left;
  logic [1:0]   cols_m1;
  logic [1:0]   rows_m1;
  logic         last_group;
  logic         last_in_group;
  logic         last_plane;
  logic         unit_last;

  assign plane = fresh ? first_plane : plane_reg;
  assign range = (plane == 2'd0) ? footprint.luma : footprint.chroma;
  assign col = fresh ? first_range.col_first : col_reg;
  assign row = fresh ? first_range.row_first : row_reg;
  assign cols_left = fresh ? first_cols_left : cols_left_reg;
  assign rows_left = fresh ? first_rows_left : rows_left_reg;

  assign cols_m1 = (cols_left > 11'd3) ? 2'd3 : cols_left[1:0];
  assign rows_m1 = fresh ? 2'd0 : (rows_left > 12'd3) ? 2'd3 : rows_left[1:0];
  assign last_group = cols_left <= 11'd3;
  assign last_in_group = fresh ? (rows_left == 12'd0) : (rows_left <= 12'd3);
  assign last_plane = fresh ? (footprint.planes == 2'b01)
                            : (plane_reg == 2'd2) || (plane_reg == 2'd0 && !footprint.planes[1]);
  assign unit_last = last_plane & last_group & last_in_group;

  // NEEDED CTU ROWS
  // The bottom sample row of tile row b is 4b + 3 (luma) or 8b + 7 (chroma), so
  // ((row + FILTER_MARGIN) >> CTU_LOG2) + 1 equals (b + offset) >> (CTU_LOG2 - 2 or 3)
  // with a small offset, and the clamp to last_row becomes a minimum taken after the
  // shift. The first piece has its own adder, so only the final select waits for
  // the walk state. CTU_SIZE 3 counts as 128.
  logic [2:0]  ctu_log2_m5;
  logic [5:0]  luma_offset;
  logic [5:0]  chroma_offset;
  logic [2:0]  luma_shift;
  logic [2:0]  chroma_shift;
  logic [8:0]  last_need;
  logic [12:0] first_sum;
  logic [12:0] walk_sum;
  logic [10:0] first_shifted;
  logic [10:0] walk_shifted;
  logic [8:0]  first_need;
  logic [8:0]  walk_need;
  logic [8:0]  need_rows;

  assign ctu_log2_m5 = (ctu_size == 2'd3) ? 3'd2 : {1'b0, ctu_size};
  assign luma_offset = 6'((5'd3 + 5'(filter_margin)) >> 2) + (6'd8 << ctu_log2_m5);
  assign chroma_offset = 6'((5'd7 + 5'(filter_margin)) >> 3) + (6'd4 << ctu_log2_m5);
  assign luma_shift = 3'd3 + ctu_log2_m5;
  assign chroma_shift = 3'd2 + ctu_log2_m5;
  assign last_need = 9'(footprint.last_row >> (3'd5 + ctu_log2_m5)) + 9'd1;

  assign first_sum = 13'(first_range.row_first)
                     + 13'(footprint.planes[0] ? luma_offset : chroma_offset);
  assign first_shifted = 11'(first_sum >> (footprint.planes[0] ? luma_shift : chroma_shift));
  assign first_need = (first_shifted > 11'(last_need)) ? last_need : first_shifted[8:0];

  assign walk_sum = 13'(bottom_reg) + 13'((plane_reg == 2'd0) ? luma_offset : chroma_offset);
  assign walk_shifted = 11'(walk_sum >> ((plane_reg == 2'd0) ? luma_shift : chroma_shift));
  assign walk_need = (walk_shifted > 11'(last_need)) ? last_need : walk_shifted[8:0];

  assign need_rows = fresh ? first_need : walk_need;

  // HANDSHAKES
  // A new piece takes a window entry, so it waits for free_valid. The remaining
  // rows of a piece need only the lookup register.
  logic lookup_advance;
  logic step;
  logic piece_start;
  logic continue_last;
  logic drop;

  assign lookup_advance = ~lookup_valid | lookup_ready;
  // A unit that asks for no plane leaves no piece
  assign drop = footprint_valid & fresh & (footprint.planes == 2'b00);
  assign piece_start = footprint_valid & ~in_piece & lookup_advance & free_valid
                       & (footprint.planes != 2'b00);
  assign step = piece_start | (in_piece & lookup_advance);
  assign continue_last = lookup.row_in_piece + 2'd1 == piece_rows_m1;
  assign alloc_valid = piece_start;
  assign footprint_ready = drop
                           | (piece_start & rows_m1 == 2'd0 & unit_last)
                           | (in_piece & lookup_advance & continue_last & piece_unit_last);

  // PIECE HEADER
  always_comb begin
    alloc_piece.tag = footprint.tag;
    alloc_piece.slot = footprint.slot;
    alloc_piece.gen = footprint.gen;
    alloc_piece.plane = plane;
    alloc_piece.row = row;
    alloc_piece.col = col;
    alloc_piece.rows_m1 = rows_m1;
    alloc_piece.cols_m1 = cols_m1;
    alloc_piece.phase = range.phase;
    alloc_piece.need_rows = need_rows;
    alloc_piece.unit_first = fresh;
    alloc_piece.unit_last = unit_last;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walking <= 1'b0;
      in_piece <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      if (footprint_ready) begin
        walking <= 1'b0;
      end else if (piece_start) begin
        walking <= 1'b1;
      end

      if (piece_start) begin
        in_piece <= rows_m1 != 2'd0;
      end else if (in_piece & lookup_advance & continue_last) begin
        in_piece <= 1'b0;
      end

      lookup_valid <= step | (lookup_valid & ~lookup_ready);
    end
  end

  // NEXT PIECE POSITION
  // Advanced when a piece starts, so it is ready for the piece after it.
  logic        position_clk;
  logic [1:0]  plane_next;
  logic [10:0] col_next;
  logic [10:0] cols_left_next;
  logic [11:0] row_next;
  logic [11:0] rows_left_next;
  logic [11:0] bottom_next;
  logic [10:0] advance;
  logic [11:0] plane_rows_left;
  logic        next_in_group_last;

  assign advance = (range.phase == 3'd0) ? 11'd4 : 11'd3;

  rfs_clock_gate u_position_cg (
    .clk        (clk),
    .enable     (piece_start),
    .test_enable(scan_en),
    .gated_clk  (position_clk)
  );

  assign plane_rows_left = (plane == 2'd0) ? luma_rows_left : chroma_rows_left;
  assign next_in_group_last = fresh ? (first_rows_left <= 12'd4) : (rows_left_reg <= 12'd7);

  always_comb begin
    plane_next = plane;
    col_next = col;
    cols_left_next = cols_left;
    row_next = row + (fresh ? 12'd1 : 12'd4);
    rows_left_next = rows_left - (fresh ? 12'd1 : 12'd4);
    bottom_next = next_in_group_last ? range.row_last : row + (fresh ? 12'd4 : 12'd7);
    if (last_in_group) begin
      col_next = col + advance;
      cols_left_next = cols_left - advance;
      row_next = range.row_first;
      rows_left_next = plane_rows_left;
      bottom_next = (plane_rows_left <= 12'd3) ? range.row_last : range.row_first + 12'd3;
      if (last_group) begin
        plane_next = plane + 2'd1;
        col_next = footprint.chroma.col_first;
        cols_left_next = chroma_cols_left;
        row_next = footprint.chroma.row_first;
        rows_left_next = chroma_rows_left;
        bottom_next = (chroma_rows_left <= 12'd3) ? footprint.chroma.row_last
                                                  : footprint.chroma.row_first + 12'd3;
      end
    end
  end

  always_ff @(posedge position_clk) begin
    plane_reg <= plane_next;
    col_reg <= col_next;
    cols_left_reg <= cols_left_next;
    row_reg <= row_next;
    rows_left_reg <= rows_left_next;
    bottom_reg <= bottom_next;
    piece_rows_m1 <= rows_m1;
    piece_unit_last <= unit_last;
  end

  // LOOKUP REGISTER
  logic    lookup_clk;
  lookup_t lookup_next;

  rfs_clock_gate u_lookup_cg (
    .clk        (clk),
    .enable     (step),
    .test_enable(scan_en),
    .gated_clk  (lookup_clk)
  );

  always_comb begin
    if (in_piece) begin
      lookup_next = lookup;
      lookup_next.row_in_piece = lookup.row_in_piece + 2'd1;
      lookup_next.last_row = continue_last;
      lookup_next.key.row = lookup.key.row + 12'd1;
    end else begin
      lookup_next.entry = free_entry;
      lookup_next.row_in_piece = 2'd0;
      lookup_next.last_row = rows_m1 == 2'd0;
      lookup_next.cols_m1 = cols_m1;
      lookup_next.key.slot = footprint.slot;
      lookup_next.key.gen = footprint.gen;
      lookup_next.key.plane = plane;
      lookup_next.key.row = row;
      lookup_next.key.col = col;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup <= lookup_next;
  end

endmodule
