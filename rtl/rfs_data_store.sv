// Eight 64-bit data banks holding 256 lines, striped across all banks.
module rfs_data_store
  import rfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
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

  // FIRST-BEAT STAGE
  // Every first beat waits here, and its line's second beat writes the whole line
  // in one cycle. A first beat that finds the stage taken, which needs responses
  // interleaved between IDs, pushes the staged half into banks 0 to 3, and the
  // second beat of that line then writes banks 4 to 7 alone.
  logic         stage_valid;
  line_index_t  stage_index;
  logic [255:0] stage_data;
  logic         stage_load;
  logic         stage_evict;                   // staged half written out for a new first beat
  logic         stage_pair;                    // second beat of the staged line
  logic         stage_clk;

  assign stage_load = fill_write_valid && !fill_write_half;
  assign stage_evict = stage_load && stage_valid;
  assign stage_pair = fill_write_valid && fill_write_half && stage_valid && stage_index == fill_write_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (stage_pair) begin
      stage_valid <= 1'b0;
    end
  end

  rfs_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_load),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_index <= fill_write_index;
    stage_data <= fill_write_data;
  end

  // BANK ACCESS
  // A write holds every read back, since a read needs all eight banks, and one
  // address serves all banks.
  logic         write_low;
  logic         write_high;
  logic         read_now;
  line_index_t  address;
  logic [511:0] read_data;

  assign write_low = stage_evict || stage_pair;
  assign write_high = fill_write_valid && fill_write_half;
  assign read_grant = !(write_low || write_high);
  assign read_now = read_valid && read_grant;
  assign address = stage_evict ? stage_index : !read_grant ? fill_write_index : read_index;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic        write;
    logic [63:0] write_data;

    if (k < 4) begin : g_low
      assign write = write_low;
      assign write_data = stage_data[64 * k +: 64];
    end else begin : g_high
      assign write = write_high;
      assign write_data = fill_write_data[64 * (k - 4) +: 64];
    end

    rfs_data_ram u_data_ram (
      .clk         (clk),
      .chip_enable (write || read_now),
      .write_enable(write),
      .address     (address),
      .write_data  (write_data),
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
