// Eight 64-bit data banks holding 256 lines, striped across all banks.
module rfs_data_store
  import rfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     read_valid,
  input  line_index_t              read_index,
  input  line_info_t               read_info,
  output logic                     read_grant,
  input  logic                     fill_write_valid,
  input  line_index_t              fill_write_index,
  input  logic                     fill_write_half,
  input  logic [255:0]             fill_write_data,
  output logic                     line_valid,
  output logic [511:0]             line_data,
  output line_info_t               line_info
);

  // BANK ACCESS
  // A fill beat takes its four banks, and a read needs all eight, so a fill write holds
  // every read back and one address serves all banks.
  logic         read_now;
  line_index_t  address;
  logic [511:0] read_data;

  assign read_grant = !fill_write_valid;
  assign read_now = read_valid && !fill_write_valid;
  assign address = fill_write_valid ? fill_write_index : read_index;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic write;

    assign write = fill_write_valid && fill_write_half == 1'(k / 4);

    rfs_data_ram u_data_ram (
      .clk         (clk),
      .chip_enable (write || read_now),
      .write_enable(write),
      .address     (address),
      .write_data  (fill_write_data[64 * (k % 4) +: 64]),
      .read_data   (read_data[64 * k +: 64])
    );
  end

  // CHANNEL EXIT
  logic       read_pending;
  line_info_t read_pending_info;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      read_pending <= read_now;
      line_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_info <= read_info;
    line_info <= read_pending_info;
    line_data <= read_data;
  end

endmodule
