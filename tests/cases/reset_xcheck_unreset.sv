// Block with the ports of rfs whose ip_valid register and read_busy flag miss the reset.
module rfs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         pu_valid,
  output logic         pu_ready,
  input  logic [127:0] pu_data,
  input  logic         prog_valid,
  input  logic [3:0]   prog_slot,
  input  logic [8:0]   prog_rows,
  output logic         ip_valid,
  input  logic         ip_ready,
  output logic [511:0] ip_data,
  output logic [39:0]  ip_info,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:2]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic reset_n;
  logic read_busy;

  rfs_reset_sync u_reset_sync (
    .clk          (clk),
    .reset_async_n(rst_n),
    .reset_n      (reset_n)
  );

  always_ff @(posedge clk) begin
    ip_valid <= ip_valid & !ip_ready;
    read_busy <= read_busy | axi_rvalid;
  end

  assign scan_out = '0;
  assign pu_ready = reset_n;
  assign ip_data = '0;
  assign ip_info = '0;
  assign axi_arvalid = 1'b0;
  assign axi_arid = '0;
  assign axi_araddr = '0;
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_rready = reset_n & !read_busy;
  assign apb_prdata = '0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;

endmodule
