`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 200;                       // pattern bits seen at each scan_out
  localparam real PERIOD = 10.0;                    // shift at 100 MHz
  localparam int MAX_BITS = 32768;

  logic         clk = 0;
  logic         pclk = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  int           length [CHAINS];
  bit           invert [CHAINS];
  bit           on_pclk [CHAINS];
  bit           pattern [CHAINS][MAX_BITS];
  int           shifted [CHAINS];
  int           compared [CHAINS];
  int           misses [CHAINS];
  int           disturbed [CHAINS];

  // DESIGN
  // Every input other than the clocks and the test ports is held at 0.
  rfs u_rfs (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (pclk),
    .presetn    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pu_valid   (1'b0),
    .pu_ready   (),
    .pu_data    ('0),
    .prog_valid (1'b0),
    .prog_slot  ('0),
    .prog_rows  ('0),
    .ip_valid   (),
    .ip_ready   (1'b0),
    .ip_data    (),
    .ip_info    (),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_arid   (),
    .axi_araddr (),
    .axi_arlen  (),
    .axi_arsize (),
    .axi_arburst(),
    .axi_rvalid (1'b0),
    .axi_rready (),
    .axi_rid    ('0),
    .axi_rdata  ('0),
    .axi_rresp  ('0),
    .axi_rlast  (1'b0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  ('0),
    .apb_pwdata ('0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr()
  );

  // CHAINS FROM THE DATABASE
  task automatic read_chains(string path);
    int file;
    int chain;
    int flops;
    int inverted;
    string clock;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL scan_shift: cannot read %s", path);
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %s %d %d\n", chain, clock, flops, inverted) != 4 || chain != k) begin
        $fatal(1, "FAIL scan_shift: line %0d of %s unreadable", k + 1, path);
      end
      if (clock != "clk" && clock != "pclk") $fatal(1, "FAIL scan_shift: chain %0d on '%s'", k, clock);
      length[k] = flops;
      invert[k] = inverted[0];
      on_pclk[k] = clock == "pclk";
    end
    $fclose(file);
  endtask

  // ONE SHIFT CYCLE
  // Chains on the pulsed clock get a new random bit and are compared once the first bit has
  // crossed them; chains on the other clock must hold their scan_out.
  task automatic shift(bit pulse_pclk);
    logic [15:0] held;
    for (int k = 0; k < CHAINS; k++) begin
      if (on_pclk[k] == pulse_pclk) begin
        if (shifted[k] == MAX_BITS) $fatal(1, "FAIL scan_shift: chain %0d longer than the bench allows", k);
        pattern[k][shifted[k]] = 1'($urandom);
        scan_in[k] = pattern[k][shifted[k]];
        shifted[k]++;
      end
    end
    held = scan_out;
    #(PERIOD / 2);
    if (pulse_pclk) pclk = 1;
    else clk = 1;
    #(PERIOD / 2);
    if (pulse_pclk) pclk = 0;
    else clk = 0;
    #(PERIOD / 10);
    for (int k = 0; k < CHAINS; k++) begin
      if (on_pclk[k] == pulse_pclk) begin
        if (shifted[k] >= length[k]) begin
          logic expected = pattern[k][shifted[k] - length[k]] ^ invert[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            misses[k]++;
            if (misses[k] <= 3) $display("chain %0d: bit %0d out as %b, expected %b", k, shifted[k] - length[k], scan_out[k], expected);
          end
        end
      end else if (scan_out[k] !== held[k]) begin
        disturbed[k]++;
      end
    end
  endtask

  // SHIFT
  // Chain 15 is loaded first; the pclk chain then holds while the clk chains shift, and its
  // pattern must continue unbroken afterwards.
  initial begin
    string path;
    int longest;
    int total_misses;
    int seed;
    bit pulse_pclk;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL scan_shift: no +chains file");
    read_chains(path);
    seed = 7;
    void'($urandom(seed));
    #(PERIOD);

    for (int phase = 0; phase < 3; phase++) begin
      pulse_pclk = phase != 1;
      longest = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (on_pclk[k] == pulse_pclk && length[k] > longest) longest = length[k];
      end
      for (int cycle = 0; cycle < (phase == 2 ? EXTRA : longest + EXTRA); cycle++) shift(pulse_pclk);
    end

    total_misses = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d on %-4s %5d flops %-8s %5d bits compared, %0d wrong, %0d changes while its clock was held",
               k, on_pclk[k] ? "pclk" : "clk", length[k], invert[k] ? "inverted" : "upright",
               compared[k], misses[k], disturbed[k]);
      if (misses[k] > 0 || disturbed[k] > 0 || compared[k] < EXTRA) total_misses++;
    end
    $display("scan_shift: %0d of %0d chains failed", total_misses, CHAINS);
    $finish;
  end

endmodule
