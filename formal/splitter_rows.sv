// Row bound of the splitter's first piece under the footprint unit's clamp.
module rfs_splitter_rows
  import rfs_pkg::*;
(
  input logic        footprint_valid,
  input footprint_t  footprint,
  input logic [10:0] first_shifted
);

  // FOOTPRINT CLAMP
  // The footprint register has no reset, so the clamp holds only while
  // footprint_valid is high, and the check is limited to those cycles.
  logic [11:0] luma_row_limit;
  logic [11:0] chroma_row_limit;

  assign luma_row_limit = 12'(footprint.last_row >> 2);
  assign chroma_row_limit = 12'(footprint.last_row >> 3);

`ifndef UNCLAMPED
  always_comb begin
    if (footprint_valid) begin
      assume (footprint.luma.row_first <= luma_row_limit);
      assume (footprint.luma.row_last <= luma_row_limit);
      assume (footprint.chroma.row_first <= chroma_row_limit);
      assume (footprint.chroma.row_last <= chroma_row_limit);
    end
  end
`endif

  // FIRST-PIECE ROW SUM
`ifdef BIT8
  localparam int LOW_BIT = 8;
`else
  localparam int LOW_BIT = 9;
`endif

  always_comb begin
    if (footprint_valid) begin
      assert (first_shifted[10:LOW_BIT] == '0);
    end
  end

endmodule

bind rfs_splitter rfs_splitter_rows u_rows (
  .footprint_valid(footprint_valid),
  .footprint      (footprint),
  .first_shifted  (first_shifted)
);
