// AXI read master that fills missed lines into the data banks.
module rfs_miss_engine
  import rfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     miss_valid,
  input  miss_t                    miss,
  output logic                     miss_ready,
  input  slot_config_t [15:0]      slot_config,
  output logic                     axi_arvalid_reg, // gated with reset_n at the top
  input  logic                     axi_arready,
  output logic [4:0]               axi_arid,
  output logic [39:0]              axi_araddr,
  input  logic                     axi_rvalid,
  output logic                     axi_rready_reg,  // gated with reset_n at the top
  input  logic [4:0]               axi_rid,
  input  logic [255:0]             axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,
  output logic                     fill_write_valid,
  output line_index_t              fill_write_index,
  output logic                     fill_write_half,
  output logic [255:0]             fill_write_data,
  output logic                     fill_valid,
  output line_index_t              fill_index,
  output logic                     fill_error,
  output logic                     axi_error_pulse
);

  // SLOT STATE
  logic [MISS_SLOTS-1:0]       slot_busy;
  logic [MISS_SLOTS-1:0]       slot_queued;        // address written, AR not yet taken
  logic [MISS_SLOTS-1:0]       slot_sent;          // AR taken before this cycle, beats expected
  logic [MISS_SLOTS-1:0]       slot_second;        // first beat written
  logic [MISS_SLOTS-1:0]       slot_error;
  line_index_t [MISS_SLOTS-1:0] slot_index;
  logic [MISS_SLOTS-1:0][39:0] slot_address;

  // ALLOCATION
  logic [4:0] free_slot;
  logic       accept;

  always_comb begin
    free_slot = '0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = 5'(s);
      end
    end
  end

  assign accept = miss_valid && miss_ready;

  // ADDRESS PIPELINE
  // Stage one holds the request, stage two the plane's base and pitch, stage three the
  // tile offset. The sum is written into the slot.
  logic        request_valid;
  logic [4:0]  request_slot;
  miss_t       request;
  logic        select_valid;
  logic [4:0]  select_slot;
  line_index_t select_index;
  logic [11:0] select_row;
  logic [10:0] select_col;
  logic [27:0] select_base;
  logic [10:0] select_pitch;
  logic        offset_valid;
  logic [4:0]  offset_slot;
  line_index_t offset_index;
  logic [27:0] offset_base;
  logic [23:0] offset;
  logic [39:0] line_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      select_valid <= 1'b0;
      offset_valid <= 1'b0;
    end else begin
      request_valid <= accept;
      select_valid <= request_valid;
      offset_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= free_slot;
    request <= miss;

    select_slot <= request_slot;
    select_index <= request.index;
    select_row <= request.row;
    select_col <= request.col;
    case (request.plane)
      2'd0:    select_base <= slot_config[request.slot].luma_base;
      2'd1:    select_base <= slot_config[request.slot].cb_base;
      default: select_base <= slot_config[request.slot].cr_base;
    endcase
    select_pitch <= request.plane == 2'd0 ? slot_config[request.slot].luma_pitch
                                          : slot_config[request.slot].chroma_pitch;

    offset_slot <= select_slot;
    offset_index <= select_index;
    offset_base <= select_base;
    offset <= 24'(select_row) * 24'(select_pitch) + 24'(select_col);
  end

  assign line_address = {offset_base, 12'd0} + {10'd0, offset, 6'd0};

  // SLOT REGISTERS
  for (genvar s = 0; s < MISS_SLOTS; s++) begin : g_slot
    logic        load;
    logic        slot_clk;
    line_index_t index_stored;
    logic [39:0] address_stored;

    assign load = offset_valid && offset_slot == 5'(s);

    rfs_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      index_stored <= offset_index;
      address_stored <= line_address;
    end

    assign slot_index[s] = index_stored;
    assign slot_address[s] = address_stored;
  end

  // READ ADDRESS
  // The grant rotates from the slot after the last one sent.
  logic [4:0]            ar_next;
  logic [MISS_SLOTS-1:0] ar_upper;
  logic [4:0]            ar_pick;
  logic                  ar_load;

  always_comb begin
    logic [4:0] lowest;
    logic [4:0] lowest_upper;
    logic       any_upper;

    lowest = '0;
    lowest_upper = '0;
    any_upper = 1'b0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      ar_upper[s] = slot_queued[s] && 5'(s) >= ar_next;
      if (slot_queued[s]) begin
        lowest = 5'(s);
      end
      if (ar_upper[s]) begin
        lowest_upper = 5'(s);
        any_upper = 1'b1;
      end
    end
    ar_pick = any_upper ? lowest_upper : lowest;
  end

  assign ar_load = !axi_arvalid_reg || axi_arready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_arvalid_reg <= 1'b0;
      ar_next <= '0;
    end else if (ar_load) begin
      axi_arvalid_reg <= slot_queued != '0;
      if (slot_queued != '0) begin
        ar_next <= ar_pick + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      axi_arid <= ar_pick;
      axi_araddr <= slot_address[ar_pick];
    end
  end

  // A read is outstanding from the cycle after its address handshake. The beat
  // register lags the port by a cycle, so the slot is marked one cycle later
  // still, and a beat driven in the handshake cycle or before is dropped.
  logic       ar_taken;
  logic [4:0] ar_taken_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_taken <= 1'b0;
    end else begin
      ar_taken <= axi_arvalid_reg && axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    ar_taken_id <= axi_arid;
  end

  // READ DATA
  // Fill writes always take the data banks, so beats are never held back and the input
  // register loads every cycle.
  logic         beat_valid;
  logic [4:0]   beat_id;
  logic [255:0] beat_data;
  logic         beat_error;
  logic         beat_expected;
  logic         beat_second;
  logic         line_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_rready_reg <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      axi_rready_reg <= 1'b1;
      beat_valid <= axi_rvalid && axi_rready_reg;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= axi_rid;
    beat_data <= axi_rdata;
    beat_error <= axi_rresp[1];
  end

  // A beat whose ID has no read outstanding is dropped. The burst length is fixed, so the
  // slot's own beat count marks the last beat and rlast is not needed.
  assign beat_expected = beat_valid && slot_sent[beat_id];
  assign beat_second = slot_second[beat_id];
  assign line_error = slot_error[beat_id] || beat_error;

  // FILL WRITE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_write_valid <= 1'b0;
      fill_valid <= 1'b0;
      axi_error_pulse <= 1'b0;
    end else begin
      fill_write_valid <= beat_expected;
      fill_valid <= beat_expected && beat_second;
      axi_error_pulse <= beat_expected && beat_second && line_error;
    end
  end

  always_ff @(posedge clk) begin
    fill_write_index <= slot_index[beat_id];
    fill_write_half <= beat_second;
    fill_write_data <= beat_data;
    fill_index <= slot_index[beat_id];
    fill_error <= line_error;
  end

  // SLOT CONTROL
  logic [MISS_SLOTS-1:0] busy_next;

  always_comb begin
    busy_next = slot_busy;
    if (accept) begin
      busy_next[free_slot] = 1'b1;
    end
    if (beat_expected && beat_second) begin
      busy_next[beat_id] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_busy <= '0;
      slot_queued <= '0;
      slot_sent <= '0;
      slot_second <= '0;
      slot_error <= '0;
      miss_ready <= 1'b0;
    end else begin
      slot_busy <= busy_next;
      miss_ready <= busy_next != '1;
      if (offset_valid) begin
        slot_queued[offset_slot] <= 1'b1;
      end
      if (ar_load && slot_queued != '0) begin
        slot_queued[ar_pick] <= 1'b0;
      end
      if (ar_taken) begin
        slot_sent[ar_taken_id] <= 1'b1;
      end
      if (beat_expected) begin
        slot_second[beat_id] <= !beat_second;
        slot_error[beat_id] <= !beat_second && beat_error;
        if (beat_second) begin
          slot_sent[beat_id] <= 1'b0;
        end
      end
    end
  end

endmodule
