// Count, clear, wrap, reset and event lag of one stall counter in the register block.
module rfs_csr_stall_counter #(
  parameter logic [9:0] ADDRESS = 10'h000
) (
  input logic        clk,
  input logic        reset_n,
  input logic        access_valid,
  input logic        access_write,
  input logic [9:0]  access_addr,
  input logic        stall,
  input logic        stall_reg,
  input logic [31:0] count
);

  // CYCLES SEEN
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  // PREVIOUS CYCLES
  // The write is decoded from the ports, so a fault in the block's own decode is caught too.
  logic        counter_write;
  logic        last_reset_n;
  logic        last_write;
  logic        last_stall;
  logic        last_stall_reg;
  logic [31:0] last_count;
  logic        second_reset_n;
  logic        second_stall;

  assign counter_write = access_valid && access_write && access_addr == ADDRESS;

  always_ff @(posedge clk) begin
    last_reset_n <= reset_n;
    last_write <= counter_write;
    last_stall <= stall;
    last_stall_reg <= stall_reg;
    last_count <= count;
    second_reset_n <= last_reset_n;
    second_stall <= last_stall;
  end

  // PROPERTIES
  logic counting;
  logic clearing;
  logic lag_window;

  assign counting = edges != 2'd0 && last_reset_n && !last_write;
  assign clearing = edges != 2'd0 && last_reset_n && last_write;
  assign lag_window = edges == 2'd2 && second_reset_n && last_reset_n && !last_write;

  always_comb begin
`ifdef COUNT
    if (counting) begin
      count_step: assert (count == last_count + 32'(last_stall_reg));
    end
`endif

`ifdef WRITE
    if (clearing) begin
      write_load: assert (count == 32'(last_stall_reg));
    end
`endif

`ifdef WRAP
    if (counting && last_count == '1 && last_stall_reg) begin
      wrap_zero: assert (count == '0);
    end
`endif

    // The counter starts from any value, so the cover reaches the wrap in one cycle. From reset
    // it would take 2^32 stall cycles, beyond any bounded search.
`ifdef WRAP_COVER
    wrap_reached: cover (counting && last_count == '1 && count == '0);
`endif

`ifdef RESET
    if (edges != 2'd0 && !last_reset_n) begin
      reset_clear: assert (count == '0);
    end
`endif

    // The register check is also the invariant that carries the count check through induction,
    // since with multiclock the clock can stand still for any number of steps.
`ifdef LAG
    if (edges != 2'd0 && last_reset_n) begin
      lag_register: assert (stall_reg == last_stall);
    end
    if (lag_window) begin
      lag_count: assert (count == last_count + 32'(second_stall));
    end
`endif
  end

endmodule

bind rfs_csr rfs_csr_stall_counter #(.ADDRESS(10'h006)) u_output_stalls (
  .clk         (clk),
  .reset_n     (reset_n),
  .access_valid(access_valid),
  .access_write(access_write),
  .access_addr (access_addr),
  .stall       (output_stall),
  .stall_reg   (output_stall_reg),
  .count       (output_stalls)
);

bind rfs_csr rfs_csr_stall_counter #(.ADDRESS(10'h007)) u_descriptor_stalls (
  .clk         (clk),
  .reset_n     (reset_n),
  .access_valid(access_valid),
  .access_write(access_write),
  .access_addr (access_addr),
  .stall       (descriptor_stall),
  .stall_reg   (descriptor_stall_reg),
  .count       (descriptor_stalls)
);
