// Row clamp of the footprint unit's output.
module rfs_footprint_clamp
  import rfs_pkg::*;
(
  input logic       clk,
  input logic       reset_n,
  input logic       footprint_valid,
  input footprint_t footprint
);

  // FIRST RESET
  // The valid flags are unknown until the first reset, so the check starts there.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ROW LIMITS
  logic [11:0] luma_row_limit;
  logic [11:0] chroma_row_limit;

`ifdef TIGHT
  assign luma_row_limit = 12'(footprint.last_row >> 3);
`else
  assign luma_row_limit = 12'(footprint.last_row >> 2);
`endif
  assign chroma_row_limit = 12'(footprint.last_row >> 3);

  always_comb begin
    if (reset_seen && footprint_valid) begin
      assert (footprint.luma.row_first <= luma_row_limit);
      assert (footprint.luma.row_last <= luma_row_limit);
      assert (footprint.chroma.row_first <= chroma_row_limit);
      assert (footprint.chroma.row_last <= chroma_row_limit);
    end
  end

endmodule

bind rfs_footprint rfs_footprint_clamp u_clamp (
  .clk            (clk),
  .reset_n        (reset_n),
  .footprint_valid(footprint_valid),
  .footprint      (footprint)
);
