diff --git a/tb/rfs_tb.sv b/tb/rfs_tb.sv
--- a/tb/rfs_tb.sv
+++ b/tb/rfs_tb.sv
@@ -130,6 +130,7 @@
   bit pclk_sync2 = 1'b1;
   bit reset_seen = 1'b0;
   bit port_garbage = 1'b0;                       // drive random inputs while in reset
+  bit reset_offer = 1'b0;                        // with port_garbage, pu_valid stays high
   int clk_resets = 0;
   int apb_resets = 0;
 
@@ -396,7 +397,7 @@
         pu_valid = 1'b1;
         pu_data = pack_unit(pu_current.unit);
       end else if (port_garbage && !clk_sync2) begin
-        pu_valid = 1'($urandom);
+        pu_valid = reset_offer || 1'($urandom);
         pu_data = {$urandom, $urandom, $urandom, $urandom};
       end else begin
         pu_valid = 1'b0;
@@ -637,6 +638,52 @@
     pclk_sync1 <= presetn;
   end
 
+  // STALL COUNTERS
+  // The bench's count of each counter's events since rst_n, after every clk edge, as the
+  // counter holds it while nothing writes it. Counter 0 is OUTPUT_STALLS and 1 is
+  // DESCRIPTOR_STALLS. Each event is registered first, so it reaches the count one edge late.
+  longint output_trace [$];
+  longint descriptor_trace [$];
+  longint pclk_edge_clk [$];                     // clk edges passed at each pclk edge
+  bit     stall_registered [2];
+  longint stall_count [2];
+  longint last_reset_edge = -1;
+
+  // A write leaves the counter at the trace less the trace just before the edge of the write.
+  // That edge lies somewhere inside the APB crossing, so the bench keeps the lowest and
+  // highest trace value that the write can have taken away.
+  longint stall_base_low [2];
+  longint stall_base_high [2];
+  bit     stall_known [2];
+  longint stall_read_low = 0;                    // bounds of the last read that was checked
+  longint stall_read_high = 0;
+
+  function automatic longint stall_trace(int counter, longint clk_edge);
+    if (clk_edge < 0) return 0;
+    return counter == 0 ? output_trace[clk_edge] : descriptor_trace[clk_edge];
+  endfunction
+
+  always @(posedge clk) begin
+    if (!clk_sync2) begin
+      for (int c = 0; c < 2; c++) begin
+        stall_count[c] = 0;
+        stall_registered[c] = 1'b0;
+        stall_base_low[c] = 0;
+        stall_base_high[c] = 0;
+        stall_known[c] = 1'b1;
+      end
+      last_reset_edge = output_trace.size();
+    end else begin
+      for (int c = 0; c < 2; c++) stall_count[c] += longint'(stall_registered[c]);
+      stall_registered[0] = ip_valid === 1'b1 && ip_ready === 1'b0;
+      stall_registered[1] = pu_valid === 1'b1 && pu_ready === 1'b0;
+    end
+    output_trace.push_back(stall_count[0]);
+    descriptor_trace.push_back(stall_count[1]);
+  end
+
+  always @(posedge pclk) pclk_edge_clk.push_back(output_trace.size());
+
   // AXI MEMORY
   typedef struct {
     bit          busy;
@@ -837,9 +884,49 @@
   bit      apb_busy = 1'b0;
   realtime apb_setup_time = 0.0;
 
+  typedef struct {
+    longint first_edge;                          // next clk edge when apb_psel rose
+    longint end_edge;                            // next clk edge when apb_pready was taken
+    longint pclk_edge;                           // the pclk edge that samples apb_psel
+  } access_window_t;
+
+  access_window_t last_access;
+
+  // Every read of a stall counter lies between the counts at the start and at the end of
+  // its access. A write notes how far into the trace it can have cleared.
+  function automatic void stall_access(bit write, int address, logic [31:0] rdata, bit slverr, bit aborted,
+                                       access_window_t window);
+    int     counter;
+    longint low;
+    longint high;
+    if (address != 'h018 && address != 'h01C) return;
+    counter = address == 'h018 ? 0 : 1;
+    if (slverr || last_reset_edge >= window.first_edge) return;
+    if (write) begin
+      if (aborted) begin
+        stall_known[counter] = 1'b0;
+      end else begin
+        stall_base_low[counter] = stall_trace(counter, window.first_edge - 1);
+        stall_base_high[counter] = stall_trace(counter, window.end_edge - 2);
+        stall_known[counter] = 1'b1;
+      end
+      return;
+    end
+    if (aborted || !stall_known[counter]) return;
+    low = stall_trace(counter, window.first_edge - 1) - stall_base_high[counter];
+    high = stall_trace(counter, window.end_edge - 1) - stall_base_low[counter];
+    stall_read_low = low;
+    stall_read_high = high;
+    if (longint'(32'(longint'(rdata) - low)) > high - low) begin
+      fail($sformatf("%s reads %0d, the ports give %0d to %0d", counter == 0 ? "OUTPUT_STALLS" : "DESCRIPTOR_STALLS",
+                     rdata, low, high));
+    end
+  endfunction
+
   task automatic apb_access(input bit write, input int address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit slverr, output bit aborted);
     int waited;
+    access_window_t window;
     while (apb_busy) @(posedge pclk);
     apb_busy = 1'b1;
     if (verbose) $display("%0.2f APB start write %0d address %h", $realtime, write, address);
@@ -851,6 +938,8 @@
     #(SKEW);
     apb_psel = 1'b1;
     apb_setup_time = $realtime;
+    window.first_edge = output_trace.size();
+    window.pclk_edge = pclk_edge_clk.size();
     apb_penable = 1'b0;
     apb_pwrite = write;
     apb_paddr = 10'(address >> 2);
@@ -878,6 +967,9 @@
         break;
       end
     end
+    window.end_edge = output_trace.size();
+    stall_access(write, address, rdata, slverr, aborted, window);
+    last_access = window;
     #(SKEW);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -1054,6 +1146,202 @@
     reg_write('h014, 0);
   endtask
 
+  // STALL COUNTER READS
+  // Reads both counters while neither stall condition moves, so that each read must equal
+  // the bench's count.
+  task automatic expect_stalls_still(string what);
+    logic [31:0] value;
+    int          addresses [2];
+    addresses = '{'h018, 'h01C};
+    wait_cycles(4);
+    foreach (addresses[i]) begin
+      stall_read_low = 0;
+      stall_read_high = -1;
+      reg_read(addresses[i], value);
+      if (stall_read_high < stall_read_low) begin
+        fail($sformatf("%s: read of %h not checked against the ports", what, addresses[i]));
+      end else if (stall_read_low != stall_read_high) begin
+        fail($sformatf("%s: register %h read while its count could move (%0d to %0d)", what, addresses[i],
+                       stall_read_low, stall_read_high));
+      end
+    end
+  endtask
+
+  bit stall_polling = 1'b0;
+  bit stall_poller_busy = 1'b0;
+
+  task automatic start_stall_poller();
+    stall_polling = 1'b1;
+    stall_poller_busy = 1'b1;
+    fork
+      begin
+        int          address;
+        logic [31:0] value;
+        address = 'h018;
+        while (stall_polling) begin
+          reg_read(address, value);
+          address = address == 'h018 ? 'h01C : 'h018;
+          repeat (12) @(posedge pclk);
+        end
+        stall_poller_busy = 1'b0;
+      end
+    join_none
+  endtask
+
+  task automatic stop_stall_poller();
+    stall_polling = 1'b0;
+    while (stall_poller_busy) @(posedge pclk);
+  endtask
+
+  // Copies of a unit behind a stopped interpolator: the output stalls at once, and the
+  // descriptor port once the window is full.
+  task automatic hold_stalls(unit_t cached, int count);
+    ip_ready_percent = 0;
+    for (int k = 0; k < count; k++) begin
+      unit_t u;
+      u = cached;
+      u.tag = next_tag;
+      next_tag = (next_tag + 1) & 255;
+      send(u);
+    end
+  endtask
+
+  task automatic release_stalls(string what);
+    ip_ready_percent = 100;
+    wait_drained(8000, what);
+    wait_cycles(4);
+  endtask
+
+  // WRITE IN A STALL CYCLE
+  // An access acts a fixed number of clk edges after the first clk edge that follows its
+  // pclk edge, so two accesses act as far apart as those first edges are. The offset counts
+  // only where it stays the same for ten pclk edges, since the clocks' phase drifts.
+  function automatic longint pclk_offset(longint first, longint second);
+    longint offset;
+    offset = pclk_edge_clk[second] - pclk_edge_clk[first];
+    for (int j = 1; j < 10; j++) begin
+      if (pclk_edge_clk[second + j] - pclk_edge_clk[first + j] != offset) return -1;
+    end
+    return offset;
+  endfunction
+
+  // The clk edge of an access, from the trace value that the counter held in the cycle
+  // before it.
+  function automatic longint access_edge(int counter, longint trace_value, access_window_t window);
+    for (longint clk_edge = window.first_edge; clk_edge < window.end_edge; clk_edge++) begin
+      if (stall_trace(counter, clk_edge - 1) == trace_value) return clk_edge;
+    end
+    return -1;
+  endfunction
+
+  function automatic bit stall_held(int counter, longint first_edge, longint last_edge);
+    for (longint clk_edge = first_edge; clk_edge < last_edge; clk_edge++) begin
+      if (stall_trace(counter, clk_edge + 1) != stall_trace(counter, clk_edge) + 1) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Waits for the pclk edge just after the clocks' phase wraps. The phase then stays put
+  // for about sixty pclk cycles.
+  task automatic wait_phase_wrap();
+    longint step;
+    repeat (2) @(posedge pclk);
+    step = pclk_edge_clk[$] - pclk_edge_clk[$ - 1];
+    for (int n = 0; n < 200; n++) begin
+      @(posedge pclk);
+      if (pclk_edge_clk[$] - pclk_edge_clk[$ - 1] != step) break;
+    end
+  endtask
+
+  // With both stall conditions held, OUTPUT_STALLS is read and then written, and then
+  // DESCRIPTOR_STALLS is written. Each result places its access on one clk edge, and the
+  // three edges must lie as far apart as their pclk edges. A write that takes the count to 0
+  // instead of the registered event shows one edge late.
+  task automatic stall_write_trial(unit_t cached, output bit conclusive);
+    access_window_t read_window;
+    access_window_t output_window;
+    access_window_t descriptor_window;
+    access_window_t output_read;
+    access_window_t descriptor_read;
+    logic [31:0]    read_value;
+    logic [31:0]    output_after;
+    logic [31:0]    descriptor_after;
+    longint         base;
+    longint         read_edge;
+    longint         output_edge;
+    longint         descriptor_edge;
+    longint         read_offset;
+    longint         write_offset;
+    longint         start;
+    conclusive = 1'b0;
+
+    // cleared while nothing stalls, so that the read below is exact
+    reg_write('h018, 0);
+    reg_write('h01C, 0);
+    base = stall_base_low[0];
+    if (stall_base_high[0] != base) fail("OUTPUT_STALLS cleared while a stall was counted");
+
+    hold_stalls(cached, 12);
+    start = cycle;
+    while (!stall_held(0, output_trace.size() - 40, output_trace.size() - 1)
+           || !stall_held(1, output_trace.size() - 40, output_trace.size() - 1)) begin
+      @(posedge clk);
+      if (cycle - start > 4000) begin
+        fail("output and descriptor stalls never held together");
+        release_stalls("units of a failed write trial");
+        return;
+      end
+    end
+    wait_phase_wrap();
+    reg_read('h018, read_value);
+    read_window = last_access;
+    repeat (6) @(posedge pclk);
+    reg_write('h018, 32'hFFFF_FFFF);
+    output_window = last_access;
+    repeat (6) @(posedge pclk);
+    reg_write('h01C, 32'hFFFF_FFFF);
+    descriptor_window = last_access;
+    repeat (12) @(posedge pclk);
+    if (!stall_held(0, read_window.first_edge - 2, output_window.end_edge)
+        || !stall_held(1, descriptor_window.first_edge - 2, descriptor_window.end_edge)) begin
+      fail("stall conditions moved during the write trial");
+    end
+    release_stalls("units held for the write trial");
+    reg_read('h018, output_after);
+    output_read = last_access;
+    reg_read('h01C, descriptor_after);
+    descriptor_read = last_access;
+
+    read_offset = pclk_offset(read_window.pclk_edge, output_window.pclk_edge);
+    write_offset = pclk_offset(output_window.pclk_edge, descriptor_window.pclk_edge);
+    if (read_offset < 0 || write_offset < 0) return;
+    conclusive = 1'b1;
+    read_edge = access_edge(0, longint'(read_value) + base, read_window);
+    output_edge = access_edge(0, stall_trace(0, output_read.first_edge - 1) - longint'(output_after), output_window);
+    descriptor_edge = access_edge(1, stall_trace(1, descriptor_read.first_edge - 1) - longint'(descriptor_after),
+                                  descriptor_window);
+    if (verbose) $display("write trial: read at %0d, writes at %0d and %0d, pclk offsets %0d and %0d", read_edge,
+                          output_edge, descriptor_edge, read_offset, write_offset);
+    if (read_edge < 0 || output_edge < 0 || descriptor_edge < 0) begin
+      fail("a stall counter access of the write trial lies outside its APB transfer");
+      return;
+    end
+    if (descriptor_edge - output_edge != write_offset) begin
+      fail($sformatf("writes of OUTPUT_STALLS and DESCRIPTOR_STALLS in stall cycles act %0d clk edges apart, %0d expected",
+                     descriptor_edge - output_edge, write_offset));
+    end
+    if (output_edge - read_edge != read_offset) begin
+      fail($sformatf("a read and a write of OUTPUT_STALLS in stall cycles act %0d clk edges apart, %0d expected",
+                     output_edge - read_edge, read_offset));
+    end
+
+    // Both writes are now placed, so later reads are exact again.
+    stall_base_low[0] = stall_trace(0, output_edge - 1);
+    stall_base_high[0] = stall_base_low[0];
+    stall_base_low[1] = stall_trace(1, descriptor_edge - 1);
+    stall_base_high[1] = stall_base_low[1];
+  endtask
+
   // WORKLOAD
   localparam int SCALE_2_1 = 32768;
   localparam int SCALE_1_1 = 16384;
@@ -1169,6 +1457,7 @@
     wait_drained(60000, "miss-heavy phase");
     $display("FIGURE miss_end_ns %0d", longint'($realtime));
     $display("FIGURE cycles %0d", cycle);
+    expect_stalls_still("stall counts after the workload");
     if (outstanding_peak < 16) fail($sformatf("miss-heavy phase reached only %0d outstanding reads", outstanding_peak));
   endtask
 
@@ -1277,7 +1566,7 @@
   endtask
 
   // RESET OF THE CLK DOMAIN
-  task automatic first_cycle_access(string what);
+  task automatic first_cycle_access(string what, int address = 'h000);
     unit_t probe;
     bit early;
     logic [31:0] value;
@@ -1292,9 +1581,9 @@
         wait_clk_out_of_reset();
         wait_pclk_out_of_reset();
         early = reset_end_window();
-        apb_access(1'b0, 'h000, 0, value, slverr, aborted);
-        if (aborted || (!slverr && value != 32'h5246_5301) || (slverr && (value != 0 || !early))) begin
-          fail($sformatf("%s: first APB read of ID gave %h error %0d aborted %0d", what, value, slverr, aborted));
+        apb_access(1'b0, address, 0, value, slverr, aborted);
+        if (aborted || (!slverr && address == 'h000 && value != 32'h5246_5301) || (slverr && (value != 0 || !early))) begin
+          fail($sformatf("%s: first APB read of %h gave %h error %0d aborted %0d", what, address, value, slverr, aborted));
         end
       end
       begin
@@ -1333,13 +1622,14 @@
       port_garbage = 1'b1;
       reset_clk_domain(rst_min());
       pu_queue = {};
-      first_cycle_access($sformatf("rst_n round %0d", round));
+      first_cycle_access($sformatf("rst_n round %0d", round), round == 1 ? 'h018 : round == 2 ? 'h01C : 'h000);
       port_garbage = 1'b0;
       restore_software();
       progress(1, 10 + round);
       random_units(20, 0, 1800, 1000);
       random_units(5, 1, 900, 500);
       wait_drained(20000, "traffic after rst_n");
+      expect_stalls_still($sformatf("stall counts after rst_n round %0d", round));
     end
 
     // Reset in a cycle with every handshake pending: AR refused, beats refused, window
@@ -1379,6 +1669,7 @@
       progress(1, 20);
       random_units(10, 0, 1800, 1000);
       wait_drained(20000, "traffic after reset with handshakes pending");
+      expect_stalls_still("stall counts after a reset with handshakes pending");
     end
 
     // rst_n falling just before the edge of a descriptor handshake and of an APB write
@@ -1410,6 +1701,7 @@
   // RESET OF THE PCLK HALF, AND BOTH
   task automatic test_reset_apb();
     logic [31:0] value;
+    logic [31:0] count;
     bit slverr;
     bit aborted;
     define_slot(0, 7680, 4320);
@@ -1420,6 +1712,7 @@
     set_config(32'h61);
 
     // presetn alone in mid-traffic: the clk side carries on and keeps its registers
+    ip_ready_percent = 85;
     for (int round = 0; round < 6; round++) begin
       random_units(25, round % 2 == 0 ? 0 : 3, 500, 250);
       fork
@@ -1439,14 +1732,17 @@
           presetn = 1'b1;
           // first access in the first pclk cycle after the reset ends
           wait_pclk_out_of_reset();
-          reg_expect('h004, 32'h61, "first access after presetn");
+          if (round % 3 == 0) reg_expect('h004, 32'h61, "first access after presetn");
+          else reg_read(round % 3 == 1 ? 'h018 : 'h01C, count);
         end
       join
       wait_drained(20000, "traffic across presetn");
+      expect_stalls_still($sformatf("stall counts kept across presetn round %0d", round));
       reg_expect('h004, 32'h61, "CONFIG after presetn");
       reg_expect('h100, picture[0].base[0], "SLOT_Y_BASE after presetn");
       reg_expect('h114, progress_word(0), "SLOT_PROGRESS after presetn");
     end
+    ip_ready_percent = 100;
 
     // presetn falling just before a pclk edge of an APB write
     for (int round = 0; round < 12; round++) begin
@@ -1505,11 +1801,12 @@
         end
       join
       pu_queue = {};
-      first_cycle_access($sformatf("both resets round %0d", round));
+      first_cycle_access($sformatf("both resets round %0d", round), round == 1 ? 'h01C : round == 2 ? 'h018 : 'h000);
       port_garbage = 1'b0;
       restore_software();
       random_units(10, 0, 1800, 1000);
       wait_drained(20000, "traffic after both resets");
+      expect_stalls_still($sformatf("stall counts after both resets round %0d", round));
     end
   endtask
 
@@ -2049,6 +2346,110 @@
     end
   endtask
 
+  // STALL COUNTER REGISTERS
+  task automatic check_stall_registers(unit_t cached);
+    logic [31:0] value;
+    logic [31:0] output_value;
+    logic [31:0] descriptor_value;
+    bit          slverr;
+    bit          aborted;
+    bit          conclusive;
+    int          aliases [$];
+
+    // a write in a stall cycle, tried again where the clocks' phase moved
+    conclusive = 1'b0;
+    for (int trial = 0; trial < 3 && !conclusive; trial++) stall_write_trial(cached, conclusive);
+    if (!conclusive) fail("the clocks' phase moved during every write trial");
+
+    // an output stall alone, so that the two counts differ
+    hold_stalls(cached, 1);
+    wait_cycles(100);
+    release_stalls("unit held at the output");
+    reg_read('h018, output_value);
+    reg_read('h01C, descriptor_value);
+    if (output_value == descriptor_value || descriptor_value == 0) begin
+      fail($sformatf("stall counts %0d and %0d do not tell the counters apart", output_value, descriptor_value));
+    end
+
+    // other offsets, and unmapped ones one address bit away, leave the counts
+    reg_write('h010, 0);
+    reg_write('h014, 0);
+    aliases = '{'h020, 'h024, 'h038, 'h03C, 'h058, 'h05C, 'h098, 'h09C, 'h118, 'h11C, 'h218, 'h21C, 'h418, 'h41C,
+                'h818, 'h81C};
+    foreach (aliases[i]) begin
+      apb_access(1'b0, aliases[i], 0, value, slverr, aborted);
+      if (!slverr || value != 0) fail($sformatf("read of unmapped %h: error %0d data %h", aliases[i], slverr, value));
+      apb_access(1'b1, aliases[i], 32'hFFFF_FFFF, value, slverr, aborted);
+      if (!slverr) fail($sformatf("write of unmapped %h without error", aliases[i]));
+    end
+    reg_expect('h018, output_value, "OUTPUT_STALLS after writes of other offsets");
+    reg_expect('h01C, descriptor_value, "DESCRIPTOR_STALLS after writes of other offsets");
+
+    // presetn alone keeps both counts
+    presetn = 1'b0;
+    #(preset_min());
+    presetn = 1'b1;
+    wait_pclk_out_of_reset();
+    reg_expect('h018, output_value, "OUTPUT_STALLS, first access after presetn");
+    reg_expect('h01C, descriptor_value, "DESCRIPTOR_STALLS after presetn");
+
+    // rst_n alone clears both, with a descriptor offered until it ends
+    port_garbage = 1'b1;
+    reset_offer = 1'b1;
+    reset_clk_domain(rst_min());
+    wait_clk_out_of_reset();
+    port_garbage = 1'b0;
+    reset_offer = 1'b0;
+    reg_expect('h01C, 0, "DESCRIPTOR_STALLS, first access after rst_n");
+    reg_expect('h018, 0, "OUTPUT_STALLS after rst_n");
+
+    // both resets together clear both
+    restore_software();
+    hold_stalls(cached, 12);
+    wait_cycles(300);
+    release_stalls("units after rst_n");
+    reg_read('h018, output_value);
+    reg_read('h01C, descriptor_value);
+    if (output_value == 0 || descriptor_value == 0) fail("no stalls counted ahead of both resets");
+    port_garbage = 1'b1;
+    reset_offer = 1'b1;
+    fork
+      begin
+        rst_n = 1'b0;
+        presetn = 1'b0;
+        #(preset_min());
+        presetn = 1'b1;
+      end
+      begin
+        #(rst_min());
+        rst_n = 1'b1;
+      end
+    join
+    wait_clk_out_of_reset();
+    wait_pclk_out_of_reset();
+    port_garbage = 1'b0;
+    reset_offer = 1'b0;
+    reg_expect('h018, 0, "OUTPUT_STALLS, first access after both resets");
+    reg_expect('h01C, 0, "DESCRIPTOR_STALLS after both resets");
+
+    // a write clears its own counter whatever its data, and leaves the other
+    restore_software();
+    hold_stalls(cached, 12);
+    wait_cycles(300);
+    release_stalls("units after both resets");
+    reg_read('h018, output_value);
+    reg_write('h01C, 32'hFFFF_FFFF);
+    reg_expect('h01C, 0, "DESCRIPTOR_STALLS after a write");
+    reg_expect('h018, output_value, "OUTPUT_STALLS after a write of DESCRIPTOR_STALLS");
+    hold_stalls(cached, 12);
+    wait_cycles(300);
+    release_stalls("units after a write of DESCRIPTOR_STALLS");
+    reg_read('h01C, descriptor_value);
+    reg_write('h018, 32'h0000_0001);
+    reg_expect('h018, 0, "OUTPUT_STALLS after a write");
+    reg_expect('h01C, descriptor_value, "DESCRIPTOR_STALLS after a write of OUTPUT_STALLS");
+  endtask
+
   // REGISTERS
   task automatic test_registers();
     logic [31:0] value;
@@ -2066,6 +2467,8 @@
     reg_expect('h00C, 32'h0, "AXI_ERRORS reset value");
     reg_expect('h010, 32'h0, "HIT_LINES reset value");
     reg_expect('h014, 32'h0, "MISS_LINES reset value");
+    reg_expect('h018, 32'h0, "OUTPUT_STALLS reset value");
+    reg_expect('h01C, 32'h0, "DESCRIPTOR_STALLS reset value");
     for (int s = 0; s < 16; s++) begin
       for (int k = 0; k < 6; k++) reg_expect('h100 + 32 * s + 4 * k, 32'h0, "slot register reset value");
     end
@@ -2099,7 +2502,7 @@
     progress(9, 3);
     reg_expect('h114 + 32 * 9, 32'h8000_0003 | (dut_gen[9] << 16), "SLOT_PROGRESS after a lower count");
 
-    unmapped = '{'h018, 'h01C, 'h020, 'h040, 'h0FC, 'h118, 'h11C, 'h2F8, 'h2FC, 'h300, 'h304, 'h400, 'h800, 'hFFC};
+    unmapped = '{'h020, 'h040, 'h0FC, 'h118, 'h11C, 'h2F8, 'h2FC, 'h300, 'h304, 'h400, 'h800, 'hFFC};
     foreach (unmapped[i]) begin
       apb_access(1'b0, unmapped[i], 0, value, slverr, aborted);
       if (!slverr || value != 0) fail($sformatf("read of unmapped %h: error %0d data %h", unmapped[i], slverr, value));
@@ -2144,6 +2547,7 @@
       reg_expect('h010, 0, "HIT_LINES after a clearing write");
       reg_write('h014, 0);
       reg_expect('h014, 0, "MISS_LINES after a clearing write");
+      check_stall_registers(u);
     end
   endtask
 
@@ -2251,6 +2655,7 @@
     define_slot(1, 1920, 1080);
     define_slot(2, 1000, 600);
     bring_up();
+    start_stall_poller();
     for (int round = 0; round < 6; round++) begin
       int slot;
       slot = round % 3;
@@ -2272,15 +2677,19 @@
       progress(1, 511);
       progress(2, 511);
       wait_drained(30000, "random traffic");
+      expect_stalls_still($sformatf("stall counts after random round %0d", round));
       if (round == 3) begin
         random_units(20, 0, 1800, 1000);
         wait_cycles(200);
+        stop_stall_poller();
         reset_clk_domain(rst_min() + 3.3);
         pu_queue = {};
         wait_clk_out_of_reset();
         restore_software();
+        start_stall_poller();
       end
     end
+    stop_stall_poller();
   endtask
 
   // START STATE
@@ -2311,9 +2720,28 @@
     ip_held = 1'b0;
     ar_waiting = 1'b0;
     r_presenting = 1'b0;
+    for (int c = 0; c < 2; c++) begin
+      stall_registered[c] = 1'b0;
+      stall_count[c] = 0;
+      stall_base_low[c] = 0;
+      stall_base_high[c] = 0;
+      stall_known[c] = 1'b0;
+    end
   endfunction
 
   // RUN SELECTION
+  // Each test runs in a process of its own, which starts once the run's settings are read. The
+  // compiled bench then has one coroutine for each test, and not one that holds every test and
+  // every task that they call, which the C++ compiler builds far more slowly.
+  bit settings_read = 1'b0;
+
+  task automatic end_run();
+    wait_cycles(50);
+    if (!drained()) fail("pieces left at the end of the run");
+    if (current_open || pending.size() != 0) fail("beats missing at the end of the run");
+    finish_run();
+  endtask
+
   initial begin
     clear_bench();
     void'($value$plusargs("test=%s", test_name));
@@ -2322,25 +2750,111 @@
       int seed;
       if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     end
+    settings_read = 1'b1;
     case (test_name)
-      "workload":      test_workload();
-      "vectors":       test_vectors();
-      "reset_clk":     test_reset_clk();
-      "reset_apb":     test_reset_apb();
-      "reset_sweep":   test_reset_sweep();
-      "hazards":       test_hazards();
-      "errors":        test_errors();
-      "tables":        test_tables();
-      "restart":       test_restart();
-      "registers":     test_registers();
-      "restore_race":  test_restore_race();
-      "random":        test_random();
-      default:         fail($sformatf("unknown test %s", test_name));
+      "workload", "vectors", "reset_clk", "reset_apb", "reset_sweep", "hazards", "errors", "tables",
+      "restart", "registers", "restore_race", "random": ;
+      default: begin
+        fail($sformatf("unknown test %s", test_name));
+        end_run();
+      end
     endcase
-    wait_cycles(50);
-    if (!drained()) fail("pieces left at the end of the run");
-    if (current_open || pending.size() != 0) fail("beats missing at the end of the run");
-    finish_run();
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "workload") begin
+      test_workload();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "vectors") begin
+      test_vectors();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "reset_clk") begin
+      test_reset_clk();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "reset_apb") begin
+      test_reset_apb();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "reset_sweep") begin
+      test_reset_sweep();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "hazards") begin
+      test_hazards();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "errors") begin
+      test_errors();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "tables") begin
+      test_tables();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "restart") begin
+      test_restart();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "registers") begin
+      test_registers();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "restore_race") begin
+      test_restore_race();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "random") begin
+      test_random();
+      end_run();
+    end
   end
 
 endmodule
