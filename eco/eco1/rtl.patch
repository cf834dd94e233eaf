diff --git a/rtl/rfs.sv b/rtl/rfs.sv
index 2a15981..72668e2 100644
--- a/rtl/rfs.sv
+++ b/rtl/rfs.sv
@@ -151,6 +151,8 @@ module rfs
   logic [2:0]            miss_lines;
   logic                  axi_error_pulse;
   logic                  stale_pulse;
+  logic                  output_stall;
+  logic                  descriptor_stall;
 
   logic                  axi_arvalid_reg;
   logic                  axi_rready_reg;
@@ -174,6 +176,10 @@ module rfs
   assign ip_valid = ip_valid_reg & reset_n;
   assign apb_pready = apb_pready_reg & presetn_sync;
 
+  // STALL EVENTS
+  assign output_stall = ip_valid & !ip_ready;
+  assign descriptor_stall = pu_valid & !pu_ready;
+
   // UNITS
   rfs_footprint u_footprint (
     .clk            (clk),
@@ -378,6 +384,8 @@ module rfs
     .progress_updated(progress_updated),
     .hit_lines       (hit_lines),
     .miss_lines      (miss_lines),
+    .output_stall    (output_stall),
+    .descriptor_stall(descriptor_stall),
     .axi_error_pulse (axi_error_pulse),
     .stale_pulse     (stale_pulse)
   );
diff --git a/rtl/rfs_csr.sv b/rtl/rfs_csr.sv
index 351337b..5c37644 100644
--- a/rtl/rfs_csr.sv
+++ b/rtl/rfs_csr.sv
@@ -25,6 +25,8 @@ module rfs_csr
   input  logic [15:0]              progress_updated,
   input  logic [2:0]               hit_lines,
   input  logic [2:0]               miss_lines,
+  input  logic                     output_stall,
+  input  logic                     descriptor_stall,
   input  logic                     axi_error_pulse,
   input  logic                     stale_pulse
 );
@@ -38,6 +40,8 @@ module rfs_csr
   localparam logic [9:0] ADDR_AXI_ERRORS = 10'h003;
   localparam logic [9:0] ADDR_HIT_LINES = 10'h004;
   localparam logic [9:0] ADDR_MISS_LINES = 10'h005;
+  localparam logic [9:0] ADDR_OUTPUT_STALLS = 10'h006;
+  localparam logic [9:0] ADDR_DESCRIPTOR_STALLS = 10'h007;
 
   localparam logic [2:0] SLOT_Y_BASE = 3'd0;
   localparam logic [2:0] SLOT_CB_BASE = 3'd1;
@@ -63,7 +67,7 @@ module rfs_csr
   assign slot = slot_offset[6:3];
   assign slot_register = slot_offset[2:0];
   assign slot_mapped = slot_space && slot_register <= SLOT_PROGRESS;
-  assign top_mapped = access_addr <= ADDR_MISS_LINES;
+  assign top_mapped = access_addr <= ADDR_DESCRIPTOR_STALLS;
   assign mapped = top_mapped | slot_mapped;
   assign write = access_valid & access_write & mapped;
   assign progress_write = write & slot_mapped & (slot_register == SLOT_PROGRESS);
@@ -73,6 +77,8 @@ module rfs_csr
   logic [2:0] miss_lines_reg;
   logic       axi_error_reg;
   logic       stale_reg;
+  logic       output_stall_reg;
+  logic       descriptor_stall_reg;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -80,11 +86,15 @@ module rfs_csr
       miss_lines_reg <= '0;
       axi_error_reg <= 1'b0;
       stale_reg <= 1'b0;
+      output_stall_reg <= 1'b0;
+      descriptor_stall_reg <= 1'b0;
     end else begin
       hit_lines_reg <= hit_lines;
       miss_lines_reg <= miss_lines;
       axi_error_reg <= axi_error_pulse;
       stale_reg <= stale_pulse;
+      output_stall_reg <= output_stall;
+      descriptor_stall_reg <= descriptor_stall;
     end
   end
 
@@ -95,6 +105,8 @@ module rfs_csr
   logic [15:0] axi_errors;
   logic [31:0] hit_count;
   logic [31:0] miss_count;
+  logic [31:0] output_stalls;
+  logic [31:0] descriptor_stalls;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -105,6 +117,8 @@ module rfs_csr
       axi_errors <= '0;
       hit_count <= '0;
       miss_count <= '0;
+      output_stalls <= '0;
+      descriptor_stalls <= '0;
     end else begin
       if (write && access_addr == ADDR_CONFIG) begin
         ctu_size <= access_wdata[1:0];
@@ -136,6 +150,18 @@ module rfs_csr
       end else begin
         miss_count <= miss_count + 32'(miss_lines_reg);
       end
+
+      if (write && access_addr == ADDR_OUTPUT_STALLS) begin
+        output_stalls <= 32'(output_stall_reg);
+      end else begin
+        output_stalls <= output_stalls + 32'(output_stall_reg);
+      end
+
+      if (write && access_addr == ADDR_DESCRIPTOR_STALLS) begin
+        descriptor_stalls <= 32'(descriptor_stall_reg);
+      end else begin
+        descriptor_stalls <= descriptor_stalls + 32'(descriptor_stall_reg);
+      end
     end
   end
 
@@ -246,13 +272,15 @@ module rfs_csr
 
   always_comb begin
     case (access_addr[2:0])
-      ADDR_ID[2:0]:         top_rdata = ID_VALUE;
-      ADDR_CONFIG[2:0]:     top_rdata = {24'd0, filter_margin, 2'd0, ctu_size};
-      ADDR_STATUS[2:0]:     top_rdata = {30'd0, status_stale, status_axi_error};
-      ADDR_AXI_ERRORS[2:0]: top_rdata = {16'd0, axi_errors};
-      ADDR_HIT_LINES[2:0]:  top_rdata = hit_count;
-      ADDR_MISS_LINES[2:0]: top_rdata = miss_count;
-      default:              top_rdata = 32'd0;
+      ADDR_ID[2:0]:                top_rdata = ID_VALUE;
+      ADDR_CONFIG[2:0]:            top_rdata = {24'd0, filter_margin, 2'd0, ctu_size};
+      ADDR_STATUS[2:0]:            top_rdata = {30'd0, status_stale, status_axi_error};
+      ADDR_AXI_ERRORS[2:0]:        top_rdata = {16'd0, axi_errors};
+      ADDR_HIT_LINES[2:0]:         top_rdata = hit_count;
+      ADDR_MISS_LINES[2:0]:        top_rdata = miss_count;
+      ADDR_OUTPUT_STALLS[2:0]:     top_rdata = output_stalls;
+      ADDR_DESCRIPTOR_STALLS[2:0]: top_rdata = descriptor_stalls;
+      default:                     top_rdata = 32'd0;
     endcase
   end
 
