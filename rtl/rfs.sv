// Scaled-reference fetch scheduler of one decoder pipe.
module rfs
  import rfs_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // DESCRIPTORS
  input  logic         pu_valid,
  output logic         pu_ready,
  input  logic [127:0] pu_data,

  // RECONSTRUCTION PROGRESS
  input  logic         prog_valid,
  input  logic [3:0]   prog_slot,
  input  logic [8:0]   prog_rows,

  // INTERPOLATOR LINK
  output logic         ip_valid,
  input  logic         ip_ready,
  output logic [511:0] ip_data,
  output logic [39:0]  ip_info,

  // AXI READ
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

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:2]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // RESETS
  logic reset_n;
  logic presetn_sync;

  rfs_reset_sync u_reset_sync (
    .clk          (clk),
    .reset_async_n(rst_n),
    .reset_n      (reset_n)
  );

  rfs_reset_sync u_preset_sync (
    .clk          (pclk),
    .reset_async_n(presetn),
    .reset_n      (presetn_sync)
  );

  // SCAN
  // Chains are stitched in the layout, where each tail is ANDed with test_mode.
  assign scan_out = '0;

  // AXI CONSTANTS
  // Every read is one 64-byte line: two 32-byte beats of an incrementing burst.
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // INTERNAL NETS
  slot_config_t [15:0]   slot_config;
  logic [1:0]            ctu_size;
  logic [3:0]            filter_margin;

  logic                  pu_ready_reg;
  logic                  footprint_valid;
  footprint_t            footprint;
  logic                  footprint_ready;

  logic                  free_valid;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  alloc_valid;
  piece_t                alloc_piece;
  logic                  lookup_valid;
  lookup_t               lookup;
  logic                  lookup_ready;

  logic                  result_valid;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [1:0]            result_row;
  logic                  result_last;
  line_index_t [3:0]     result_index;
  logic [3:0]            result_missing;
  logic [3:0]            result_filling;

  logic                  fetch_valid;
  miss_t                 fetch;
  logic                  fetch_ready;
  logic                  miss_valid;
  miss_t                 miss;
  logic                  miss_ready;

  logic                  fill_write_valid;
  line_index_t           fill_write_index;
  logic                  fill_write_half;
  logic [255:0]          fill_write_data;
  logic                  fill_valid;
  line_index_t           fill_index;
  logic                  fill_error;

  logic                  read_valid;
  line_index_t           read_index;
  line_info_t            read_info;
  logic                  read_grant;
  logic                  release_valid;
  line_index_t           release_index;

  logic                  line_valid;
  logic [511:0]          line_data;
  line_info_t            line_info;
  logic                  credit_return;

  logic [15:0][8:0]      progress_rows;
  logic [15:0]           progress_gen;
  logic [15:0]           progress_updated;
  logic                  update_valid;
  logic [3:0]            update_slot;
  logic [8:0]            update_rows;
  logic                  update_gen;
  logic                  update_restart;

  logic                  restore_valid;
  logic [3:0]            restore_slot;
  logic [8:0]            restore_rows;
  logic                  restore_gen;
  logic                  restore_ready;

  logic [2:0]            hit_lines;
  logic [2:0]            miss_lines;
  logic                  axi_error_pulse;
  logic                  stale_pulse;
  logic                  output_stall;
  logic                  descriptor_stall;

  logic                  axi_arvalid_reg;
  logic                  axi_rready_reg;
  logic                  ip_valid_reg;
  logic                  apb_pready_reg;

  logic                  access_valid;
  logic                  access_write;
  logic [9:0]            access_addr;
  logic [31:0]           access_wdata;
  logic                  access_done;
  logic [31:0]           access_rdata;
  logic                  access_error;

  // PORT GATING
  // The synchronizer output removes every ready and valid in the cycle before the
  // synchronous reset takes effect, so no transfer completes on that edge.
  assign pu_ready = pu_ready_reg & reset_n;
  assign axi_arvalid = axi_arvalid_reg & reset_n;
  assign axi_rready = axi_rready_reg & reset_n;
  assign ip_valid = ip_valid_reg & reset_n;
  assign apb_pready = apb_pready_reg & presetn_sync;

  // STALL EVENTS
  assign output_stall = ip_valid & !ip_ready;
  assign descriptor_stall = pu_valid & !pu_ready;

  // UNITS
  rfs_footprint u_footprint (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .pu_valid       (pu_valid),
    .pu_data        (pu_data),
    .pu_ready_reg   (pu_ready_reg),
    .slot_config    (slot_config),
    .footprint_valid(footprint_valid),
    .footprint      (footprint),
    .footprint_ready(footprint_ready)
  );

  rfs_splitter u_splitter (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .footprint_valid(footprint_valid),
    .footprint      (footprint),
    .footprint_ready(footprint_ready),
    .ctu_size       (ctu_size),
    .filter_margin  (filter_margin),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .alloc_valid    (alloc_valid),
    .alloc_piece    (alloc_piece),
    .lookup_valid   (lookup_valid),
    .lookup         (lookup),
    .lookup_ready   (lookup_ready)
  );

  rfs_tag_store u_tag_store (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup        (lookup),
    .lookup_ready  (lookup_ready),
    .result_valid  (result_valid),
    .result_entry  (result_entry),
    .result_row    (result_row),
    .result_last   (result_last),
    .result_index  (result_index),
    .result_missing(result_missing),
    .result_filling(result_filling),
    .fetch_valid   (fetch_valid),
    .fetch         (fetch),
    .fetch_ready   (fetch_ready),
    .miss_valid    (miss_valid),
    .miss          (miss),
    .miss_ready    (miss_ready),
    .fill_valid    (fill_valid),
    .fill_index    (fill_index),
    .fill_error    (fill_error),
    .release_valid (release_valid),
    .release_index (release_index),
    .restart_valid (update_valid & update_restart),
    .restart_slot  (update_slot),
    .progress_gen  (progress_gen),
    .hit_lines     (hit_lines),
    .miss_lines    (miss_lines)
  );

  rfs_miss_engine u_miss_engine (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .miss_valid      (miss_valid),
    .miss            (miss),
    .miss_ready      (miss_ready),
    .slot_config     (slot_config),
    .axi_arvalid_reg (axi_arvalid_reg),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready_reg  (axi_rready_reg),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .fill_write_valid(fill_write_valid),
    .fill_write_index(fill_write_index),
    .fill_write_half (fill_write_half),
    .fill_write_data (fill_write_data),
    .fill_valid      (fill_valid),
    .fill_index      (fill_index),
    .fill_error      (fill_error),
    .axi_error_pulse (axi_error_pulse)
  );

  rfs_data_store u_data_store (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .read_info       (read_info),
    .read_grant      (read_grant),
    .fill_write_valid(fill_write_valid),
    .fill_write_index(fill_write_index),
    .fill_write_half (fill_write_half),
    .fill_write_data (fill_write_data),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .line_info       (line_info)
  );

  rfs_window u_window (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .free_valid    (free_valid),
    .free_entry    (free_entry),
    .alloc_valid   (alloc_valid),
    .alloc_piece   (alloc_piece),
    .result_valid  (result_valid),
    .result_entry  (result_entry),
    .result_row    (result_row),
    .result_last   (result_last),
    .result_index  (result_index),
    .result_missing(result_missing),
    .result_filling(result_filling),
    .progress_rows (progress_rows),
    .progress_gen  (progress_gen),
    .update_valid  (update_valid),
    .update_slot   (update_slot),
    .update_rows   (update_rows),
    .update_gen    (update_gen),
    .update_restart(update_restart),
    .fetch_valid   (fetch_valid),
    .fetch         (fetch),
    .fetch_ready   (fetch_ready),
    .fill_valid    (fill_valid),
    .fill_index    (fill_index),
    .fill_error    (fill_error),
    .read_valid    (read_valid),
    .read_index    (read_index),
    .read_info     (read_info),
    .read_grant    (read_grant),
    .release_valid (release_valid),
    .release_index (release_index),
    .credit_return (credit_return),
    .stale_pulse   (stale_pulse)
  );

  rfs_progress u_progress (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .prog_valid      (prog_valid),
    .prog_slot       (prog_slot),
    .prog_rows       (prog_rows),
    .restore_valid   (restore_valid),
    .restore_slot    (restore_slot),
    .restore_rows    (restore_rows),
    .restore_gen     (restore_gen),
    .restore_ready   (restore_ready),
    .progress_rows   (progress_rows),
    .progress_gen    (progress_gen),
    .progress_updated(progress_updated),
    .update_valid    (update_valid),
    .update_slot     (update_slot),
    .update_rows     (update_rows),
    .update_gen      (update_gen),
    .update_restart  (update_restart)
  );

  rfs_aligner u_aligner (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_info    (line_info),
    .ip_valid_reg (ip_valid_reg),
    .ip_data      (ip_data),
    .ip_info      (ip_info),
    .ip_ready     (ip_ready),
    .credit_return(credit_return)
  );

  rfs_csr u_csr (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .slot_config     (slot_config),
    .ctu_size        (ctu_size),
    .filter_margin   (filter_margin),
    .restore_valid   (restore_valid),
    .restore_slot    (restore_slot),
    .restore_rows    (restore_rows),
    .restore_gen     (restore_gen),
    .restore_ready   (restore_ready),
    .progress_rows   (progress_rows),
    .progress_gen    (progress_gen),
    .progress_updated(progress_updated),
    .hit_lines       (hit_lines),
    .miss_lines      (miss_lines),
    .output_stall    (output_stall),
    .descriptor_stall(descriptor_stall),
    .axi_error_pulse (axi_error_pulse),
    .stale_pulse     (stale_pulse)
  );

  rfs_apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .presetn_sync  (presetn_sync),
    .clk           (clk),
    .reset_n       (reset_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready_reg(apb_pready_reg),
    .apb_pslverr   (apb_pslverr),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_error  (access_error)
  );

endmodule
