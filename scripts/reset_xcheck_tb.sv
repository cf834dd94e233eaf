`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RST_N_LOW = 4 * PCLK_PERIOD + 8 * CLK_PERIOD;   // minimum from the specification
  localparam real PRESETN_LOW = 4 * PCLK_PERIOD;
  localparam int  CHECKED_CYCLES = 32;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  wire  [15:0]  scan_out;
  wire          pu_ready;
  wire          ip_valid;
  wire  [511:0] ip_data;
  wire  [39:0]  ip_info;
  wire          axi_arvalid;
  wire  [4:0]   axi_arid;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_rready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // CLOCKS
  // pclk starts at an offset that is no multiple of the clk period.
  always #(CLK_PERIOD / 2) clk = !clk;
  initial begin
    #0.37;
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // DESIGN
  // Handshake inputs are idle and test inputs low; every data input stays unknown.
  rfs u_rfs (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out),
    .pu_valid   (1'b0),
    .pu_ready   (pu_ready),
    .pu_data    ('x),
    .prog_valid (1'b0),
    .prog_slot  ('x),
    .prog_rows  ('x),
    .ip_valid   (ip_valid),
    .ip_ready   (1'b1),
    .ip_data    (ip_data),
    .ip_info    (ip_info),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_arid   (axi_arid),
    .axi_araddr (axi_araddr),
    .axi_arlen  (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid (1'b0),
    .axi_rready (axi_rready),
    .axi_rid    ('x),
    .axi_rdata  ('x),
    .axi_rresp  ('x),
    .axi_rlast  (1'bx),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'bx),
    .apb_paddr  ('x),
    .apb_pwdata ('x),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // RESETS AND CHECKS
  // Both resets fall at the start, from an all-unknown state, and rise after their minimum
  // lengths. The ports are read before every clk edge from three pclk cycles after the later
  // rise, when both synchronized resets have ended, and the whole hierarchy is dumped once there
  // for the valid-like bits.
  initial begin
    string dump;
    int unknown;
    logic [21:0] controls;
    unknown = 0;
    if (!$value$plusargs("dump=%s", dump)) $fatal(1, "FAIL reset_xcheck: no +dump file");
    #(PRESETN_LOW) presetn = 1;
    #(RST_N_LOW - PRESETN_LOW) rst_n = 1;
    #(3 * PCLK_PERIOD);
    @(negedge clk);
    $dumpfile(dump);
    $dumpvars(0, u_rfs);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      controls = {pu_ready, ip_valid, ip_info[39:36], axi_arvalid, axi_rready, apb_pready, apb_pslverr, scan_out};
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 5) begin
          $display("cycle %0d after reset: pu_ready %b ip_valid %b ip_info[39:36] %b axi_arvalid %b axi_rready %b apb_pready %b apb_pslverr %b scan_out %h",
                   cycle, pu_ready, ip_valid, ip_info[39:36], axi_arvalid, axi_rready, apb_pready, apb_pslverr, scan_out);
        end
      end
      @(negedge clk);
    end
    $dumpflush;
    $display("reset_xcheck: control outputs unknown in %0d of %0d cycles", unknown, CHECKED_CYCLES);
    $finish;
  end

endmodule
