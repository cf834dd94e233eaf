// Scaled luma and chroma footprints of one prediction unit.
module rfs_footprint
  import rfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,        // synchronous, from the reset synchronizer
  input  logic                     scan_en,
  input  logic                     pu_valid,
  input  logic [127:0]             pu_data,
  output logic                     pu_ready_reg,   // gated with reset_n at the top
  input  slot_config_t [15:0]      slot_config,
  output logic                     footprint_valid,
  output footprint_t               footprint,
  input  logic                     footprint_ready
);

  // STAGE CONTROL
  // Each stage moves when the one below is empty or moving. pu_ready_reg is high
  // while any stage holds a bubble, which lets stage 1 take a descriptor in the
  // next cycle whatever the splitter does.
  logic accept;
  logic corner_valid;
  logic product_valid;
  logic reference_valid;
  logic corner_move;
  logic product_move;
  logic reference_move;
  logic corner_valid_next;
  logic product_valid_next;
  logic reference_valid_next;
  logic footprint_valid_next;

  assign accept = pu_valid & pu_ready_reg;
  assign reference_move = reference_valid & (~footprint_valid | footprint_ready);
  assign product_move = product_valid & (~reference_valid | reference_move);
  assign corner_move = corner_valid & (~product_valid | product_move);

  assign corner_valid_next = accept | (corner_valid & ~corner_move);
  assign product_valid_next = corner_move | (product_valid & ~product_move);
  assign reference_valid_next = product_move | (reference_valid & ~reference_move);
  assign footprint_valid_next = reference_move | (footprint_valid & ~footprint_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corner_valid <= 1'b0;
      product_valid <= 1'b0;
      reference_valid <= 1'b0;
      footprint_valid <= 1'b0;
      pu_ready_reg <= 1'b0;
    end else begin
      corner_valid <= corner_valid_next;
      product_valid <= product_valid_next;
      reference_valid <= reference_valid_next;
      footprint_valid <= footprint_valid_next;
      pu_ready_reg <= ~(corner_valid_next & product_valid_next & reference_valid_next
                        & footprint_valid_next);
    end
  end

  // CLOCK GATES
  logic corner_clk;
  logic product_clk;
  logic reference_clk;
  logic footprint_clk;

  rfs_clock_gate u_corner_cg (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (corner_clk)
  );

  rfs_clock_gate u_product_cg (
    .clk        (clk),
    .enable     (corner_move),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  rfs_clock_gate u_reference_cg (
    .clk        (clk),
    .enable     (product_move),
    .test_enable(scan_en),
    .gated_clk  (reference_clk)
  );

  rfs_clock_gate u_footprint_cg (
    .clk        (clk),
    .enable     (reference_move),
    .test_enable(scan_en),
    .gated_clk  (footprint_clk)
  );

  // STAGE 1: CORNERS WITH THE MOTION VECTOR
  // Only the top-left corner is stored. The far corner's product is formed in
  // stage 3 as left * scale plus 16 * width_m1 * scale, which is exact and saves
  // two wide multipliers.
  descriptor_t descriptor;
  logic signed [19:0] left_sum;
  logic signed [19:0] top_sum;

  assign descriptor = descriptor_t'(pu_data);
  assign left_sum = $signed({3'b000, descriptor.x, 4'b0000}) + 20'($signed(descriptor.mv_x));
  assign top_sum = $signed({3'b000, descriptor.y, 4'b0000}) + 20'($signed(descriptor.mv_y));

  logic signed [19:0] corner_left;             // 1/16 luma sample, current picture
  logic signed [19:0] corner_top;
  logic [6:0]         corner_width_m1;
  logic [6:0]         corner_height_m1;
  logic [15:0]        corner_scale_x;
  logic [15:0]        corner_scale_y;
  logic [7:0]         corner_tag;
  logic [3:0]         corner_slot;
  logic               corner_gen;
  logic [1:0]         corner_planes;

  always_ff @(posedge corner_clk) begin
    corner_left <= left_sum;
    corner_top <= top_sum;
    corner_width_m1 <= descriptor.width_m1;
    corner_height_m1 <= descriptor.height_m1;
    corner_scale_x <= descriptor.scale_x;
    corner_scale_y <= descriptor.scale_y;
    corner_tag <= descriptor.tag;
    corner_slot <= descriptor.slot;
    corner_gen <= descriptor.gen;
    corner_planes <= descriptor.planes;
  end

  // STAGE 2: SCALE PRODUCTS
  // Each corner product is split at bit 8 of the scale and summed in stage 3,
  // which keeps the partial-product tree inside one cycle at the slow corner.
  logic signed [27:0] product_left_low;        // left * scale_x[7:0]
  logic signed [27:0] product_left_high;       // left * scale_x[15:8]
  logic signed [27:0] product_top_low;
  logic signed [27:0] product_top_high;
  logic [22:0]        product_width;           // width_m1 * scale_x
  logic [22:0]        product_height;
  logic [7:0]         product_tag;
  logic [3:0]         product_slot;
  logic               product_gen;
  logic [1:0]         product_planes;

  always_ff @(posedge product_clk) begin
    product_left_low <= 28'(corner_left * $signed({1'b0, corner_scale_x[7:0]}));
    product_left_high <= 28'(corner_left * $signed({1'b0, corner_scale_x[15:8]}));
    product_top_low <= 28'(corner_top * $signed({1'b0, corner_scale_y[7:0]}));
    product_top_high <= 28'(corner_top * $signed({1'b0, corner_scale_y[15:8]}));
    product_width <= corner_width_m1 * corner_scale_x;
    product_height <= corner_height_m1 * corner_scale_y;
    product_tag <= corner_tag;
    product_slot <= corner_slot;
    product_gen <= corner_gen;
    product_planes <= corner_planes;
  end

  // STAGE 3: REFERENCE CORNERS
  logic signed [35:0] product_left;
  logic signed [35:0] product_top;
  logic signed [35:0] product_right;
  logic signed [35:0] product_bottom;

  assign product_left = 36'(product_left_low) + (36'(product_left_high) <<< 8);
  assign product_top = 36'(product_top_low) + (36'(product_top_high) <<< 8);
  assign product_right = product_left + $signed({9'd0, product_width, 4'b0000});
  assign product_bottom = product_top + $signed({9'd0, product_height, 4'b0000});

  logic signed [21:0] reference_left;          // 1/16 luma sample, reference picture
  logic signed [21:0] reference_right;
  logic signed [21:0] reference_top;
  logic signed [21:0] reference_bottom;
  logic [12:0]        reference_width_m1;      // the slot's picture size
  logic [12:0]        reference_height_m1;
  logic [7:0]         reference_tag;
  logic [3:0]         reference_slot;
  logic               reference_gen;
  logic [1:0]         reference_planes;

  always_ff @(posedge reference_clk) begin
    reference_left <= 22'(product_left >>> 14);
    reference_right <= 22'(product_right >>> 14);
    reference_top <= 22'(product_top >>> 14);
    reference_bottom <= 22'(product_bottom >>> 14);
    reference_width_m1 <= slot_config[product_slot].width_m1;
    reference_height_m1 <= slot_config[product_slot].height_m1;
    reference_tag <= product_tag;
    reference_slot <= product_slot;
    reference_gen <= product_gen;
    reference_planes <= product_planes;
  end

  // STAGE 4: FILTER MARGINS AND CLAMPS
  // Sample range of one axis, clamped to 0 to last
  function automatic logic [12:0] clamp_sample(input logic signed [18:0] sample,
                                              input logic [12:0] last);
    if (sample < 0) begin
      return 13'd0;
    end else if (sample > $signed({6'd0, last})) begin
      return last;
    end else begin
      return sample[12:0];
    end
  endfunction

  logic signed [18:0] luma_col_first;
  logic signed [18:0] luma_col_last;
  logic signed [18:0] luma_row_first;
  logic signed [18:0] luma_row_last;
  logic signed [18:0] chroma_col_first;
  logic signed [18:0] chroma_col_last;
  logic signed [18:0] chroma_row_first;
  logic signed [18:0] chroma_row_last;

  assign luma_col_first = 19'(reference_left >>> 4) - 19'sd3;
  assign luma_col_last = 19'(reference_right >>> 4) + 19'sd4;
  assign luma_row_first = 19'(reference_top >>> 4) - 19'sd3;
  assign luma_row_last = 19'(reference_bottom >>> 4) + 19'sd4;
  assign chroma_col_first = 19'(reference_left >>> 5) - 19'sd1;
  assign chroma_col_last = 19'(reference_right >>> 5) + 19'sd2;
  assign chroma_row_first = 19'(reference_top >>> 5) - 19'sd1;
  assign chroma_row_last = 19'(reference_bottom >>> 5) + 19'sd2;

  logic [12:0] chroma_width_m1;
  logic [12:0] chroma_height_m1;

  assign chroma_width_m1 = reference_width_m1 >> 1;
  assign chroma_height_m1 = reference_height_m1 >> 1;

  logic [12:0] luma_left;
  logic [12:0] luma_right;
  logic [12:0] luma_top;
  logic [12:0] luma_bottom;
  logic [12:0] chroma_left;
  logic [12:0] chroma_right;
  logic [12:0] chroma_top;
  logic [12:0] chroma_bottom;

  assign luma_left = clamp_sample(luma_col_first, reference_width_m1);
  assign luma_right = clamp_sample(luma_col_last, reference_width_m1);
  assign luma_top = clamp_sample(luma_row_first, reference_height_m1);
  assign luma_bottom = clamp_sample(luma_row_last, reference_height_m1);
  assign chroma_left = clamp_sample(chroma_col_first, chroma_width_m1);
  assign chroma_right = clamp_sample(chroma_col_last, chroma_width_m1);
  assign chroma_top = clamp_sample(chroma_row_first, chroma_height_m1);
  assign chroma_bottom = clamp_sample(chroma_row_last, chroma_height_m1);

  // Tile ranges and phase
  footprint_t footprint_next;

  always_comb begin
    footprint_next.tag = reference_tag;
    footprint_next.slot = reference_slot;
    footprint_next.gen = reference_gen;
    footprint_next.planes = reference_planes;
    footprint_next.last_row = reference_height_m1;
    footprint_next.luma.col_first = 11'(luma_left >> 3);
    footprint_next.luma.col_last = 11'(luma_right >> 3);
    footprint_next.luma.row_first = 12'(luma_top >> 2);
    footprint_next.luma.row_last = 12'(luma_bottom >> 2);
    footprint_next.luma.phase = luma_left[2:0];
    footprint_next.chroma.col_first = 11'(chroma_left >> 3);
    footprint_next.chroma.col_last = 11'(chroma_right >> 3);
    footprint_next.chroma.row_first = 12'(chroma_top >> 2);
    footprint_next.chroma.row_last = 12'(chroma_bottom >> 2);
    footprint_next.chroma.phase = chroma_left[2:0];
  end

  always_ff @(posedge footprint_clk) begin
    footprint <= footprint_next;
  end

endmodule
