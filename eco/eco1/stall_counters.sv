// Stall counters of ECO 1, cut where they meet the released netlist.
module eco1_stall_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic        ip_valid,
  input  logic        ip_ready,
  input  logic        pu_valid,
  input  logic        pu_ready,
  input  logic [31:0] rdata_next,    // D of the released access_rdata registers
  input  logic        error_next,    // D of the released access_error register
  output logic [31:0] rdata_next_eco,
  output logic        error_next_eco
);

  // DECODE
  logic output_stalls_addr;
  logic descriptor_stalls_addr;
  logic read_output_stalls;
  logic read_descriptor_stalls;
  logic clear_output_stalls;
  logic clear_descriptor_stalls;

  assign output_stalls_addr = access_addr == 10'h006;
  assign descriptor_stalls_addr = access_addr == 10'h007;
  assign read_output_stalls = reset_n & access_valid & !access_write & output_stalls_addr;
  assign read_descriptor_stalls = reset_n & access_valid & !access_write & descriptor_stalls_addr;
  assign clear_output_stalls = access_valid & access_write & output_stalls_addr;
  assign clear_descriptor_stalls = access_valid & access_write & descriptor_stalls_addr;

  // EVENTS AND COUNTERS
  logic        output_stall_reg;
  logic        descriptor_stall_reg;
  logic [31:0] output_stalls;
  logic [31:0] descriptor_stalls;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_stall_reg <= 1'b0;
      descriptor_stall_reg <= 1'b0;
      output_stalls <= '0;
      descriptor_stalls <= '0;
    end else begin
      output_stall_reg <= ip_valid & !ip_ready;
      descriptor_stall_reg <= pu_valid & !pu_ready;

      if (clear_output_stalls) begin
        output_stalls <= 32'(output_stall_reg);
      end else begin
        output_stalls <= output_stalls + 32'(output_stall_reg);
      end

      if (clear_descriptor_stalls) begin
        descriptor_stalls <= 32'(descriptor_stall_reg);
      end else begin
        descriptor_stalls <= descriptor_stalls + 32'(descriptor_stall_reg);
      end
    end
  end

  // RESPONSE
  // The released logic already gives 0 and an error for these two words, so the counters are ORed
  // into the read data and the error is cleared.
  assign rdata_next_eco = rdata_next | ({32{read_output_stalls}} & output_stalls)
                                     | ({32{read_descriptor_stalls}} & descriptor_stalls);
  assign error_next_eco = error_next & !(access_valid & (output_stalls_addr | descriptor_stalls_addr));

endmodule
