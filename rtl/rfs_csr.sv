// Control and status registers in the clk domain.
module rfs_csr
  import rfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     access_valid,   // one-cycle pulse per access
  input  logic                     access_write,
  input  logic [9:0]               access_addr,    // word address, apb_paddr[11:2]
  input  logic [31:0]              access_wdata,
  output logic                     access_done,    // one-cycle pulse
  output logic [31:0]              access_rdata,
  output logic                     access_error,
  output slot_config_t [15:0]      slot_config,
  output logic [1:0]               ctu_size,
  output logic [3:0]               filter_margin,
  output logic                     restore_valid,
  output logic [3:0]               restore_slot,
  output logic [8:0]               restore_rows,
  output logic                     restore_gen,
  input  logic                     restore_ready,
  input  logic [15:0][8:0]         progress_rows,
  input  logic [15:0]              progress_gen,
  input  logic [15:0]              progress_updated,
  input  logic [2:0]               hit_lines,
  input  logic [2:0]               miss_lines,
  input  logic                     output_stall,
  input  logic                     descriptor_stall,
  input  logic                     axi_error_pulse,
  input  logic                     stale_pulse
);

  localparam logic [31:0] ID_VALUE = 32'h5246_5301;

  // REGISTER NUMBERS
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_AXI_ERRORS = 10'h003;
  localparam logic [9:0] ADDR_HIT_LINES = 10'h004;
  localparam logic [9:0] ADDR_MISS_LINES = 10'h005;
  localparam logic [9:0] ADDR_OUTPUT_STALLS = 10'h006;
  localparam logic [9:0] ADDR_DESCRIPTOR_STALLS = 10'h007;

  localparam logic [2:0] SLOT_Y_BASE = 3'd0;
  localparam logic [2:0] SLOT_CB_BASE = 3'd1;
  localparam logic [2:0] SLOT_CR_BASE = 3'd2;
  localparam logic [2:0] SLOT_PITCH = 3'd3;
  localparam logic [2:0] SLOT_SIZE = 3'd4;
  localparam logic [2:0] SLOT_PROGRESS = 3'd5;

  // DECODE
  // Slot groups sit at byte offsets 0x100 to 0x2FF, eight words a slot.
  logic       slot_space;
  logic [7:0] slot_offset;
  logic [3:0] slot;
  logic [2:0] slot_register;
  logic       slot_mapped;
  logic       top_mapped;
  logic       mapped;
  logic       write;
  logic       progress_write;

  assign slot_offset = access_addr[7:0] - 8'h40;
  assign slot_space = access_addr[9:8] == 2'b00 && access_addr[7:6] != 2'b00 && access_addr[7:6] != 2'b11;
  assign slot = slot_offset[6:3];
  assign slot_register = slot_offset[2:0];
  assign slot_mapped = slot_space && slot_register <= SLOT_PROGRESS;
  assign top_mapped = access_addr <= ADDR_DESCRIPTOR_STALLS;
  assign mapped = top_mapped | slot_mapped;
  assign write = access_valid & access_write & mapped;
  assign progress_write = write & slot_mapped & (slot_register == SLOT_PROGRESS);

  // EVENT INPUTS
  logic [2:0] hit_lines_reg;
  logic [2:0] miss_lines_reg;
  logic       axi_error_reg;
  logic       stale_reg;
  logic       output_stall_reg;
  logic       descriptor_stall_reg;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_lines_reg <= '0;
      miss_lines_reg <= '0;
      axi_error_reg <= 1'b0;
      stale_reg <= 1'b0;
      output_stall_reg <= 1'b0;
      descriptor_stall_reg <= 1'b0;
    end else begin
      hit_lines_reg <= hit_lines;
      miss_lines_reg <= miss_lines;
      axi_error_reg <= axi_error_pulse;
      stale_reg <= stale_pulse;
      output_stall_reg <= output_stall;
      descriptor_stall_reg <= descriptor_stall;
    end
  end

  // CONFIG, STATUS AND COUNTERS
  // A clearing write keeps the events of its own cycle, and an event beats a W1C clear.
  logic        status_axi_error;
  logic        status_stale;
  logic [15:0] axi_errors;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] output_stalls;
  logic [31:0] descriptor_stalls;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctu_size <= 2'd2;
      filter_margin <= 4'd8;
      status_axi_error <= 1'b0;
      status_stale <= 1'b0;
      axi_errors <= '0;
      hit_count <= '0;
      miss_count <= '0;
      output_stalls <= '0;
      descriptor_stalls <= '0;
    end else begin
      if (write && access_addr == ADDR_CONFIG) begin
        ctu_size <= access_wdata[1:0];
        filter_margin <= access_wdata[7:4];
      end

      if (write && access_addr == ADDR_STATUS) begin
        status_axi_error <= (status_axi_error & !access_wdata[0]) | axi_error_reg;
        status_stale <= (status_stale & !access_wdata[1]) | stale_reg;
      end else begin
        status_axi_error <= status_axi_error | axi_error_reg;
        status_stale <= status_stale | stale_reg;
      end

      if (write && access_addr == ADDR_AXI_ERRORS) begin
        axi_errors <= 16'(axi_error_reg);
      end else if (axi_error_reg && axi_errors != 16'hffff) begin
        axi_errors <= axi_errors + 1'b1;
      end

      if (write && access_addr == ADDR_HIT_LINES) begin
        hit_count <= 32'(hit_lines_reg);
      end else begin
        hit_count <= hit_count + 32'(hit_lines_reg);
      end

      if (write && access_addr == ADDR_MISS_LINES) begin
        miss_count <= 32'(miss_lines_reg);
      end else begin
        miss_count <= miss_count + 32'(miss_lines_reg);
      end

      if (write && access_addr == ADDR_OUTPUT_STALLS) begin
        output_stalls <= 32'(output_stall_reg);
      end else begin
        output_stalls <= output_stalls + 32'(output_stall_reg);
      end

      if (write && access_addr == ADDR_DESCRIPTOR_STALLS) begin
        descriptor_stalls <= 32'(descriptor_stall_reg);
      end else begin
        descriptor_stalls <= descriptor_stalls + 32'(descriptor_stall_reg);
      end
    end
  end

  // SLOT REGISTERS
  // Each register has its own clock gate, opened by a write or by reset. The shared
  // write data is forced to zero in reset, so the flops need no reset logic of their own.
  logic [31:0] slot_wdata;

  assign slot_wdata = reset_n ? access_wdata : 32'd0;

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic [4:0] slot_write;
    logic [4:0] slot_clk;

    for (genvar k = 0; k < 5; k++) begin : g_register
      assign slot_write[k] = write & slot_mapped & (slot == 4'(s)) & (slot_register == 3'(k));

      rfs_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (slot_write[k] | !reset_n),
        .test_enable(scan_en),
        .gated_clk  (slot_clk[k])
      );
    end

    logic [27:0] luma_base;
    logic [27:0] cb_base;
    logic [27:0] cr_base;
    logic [10:0] luma_pitch;
    logic [10:0] chroma_pitch;
    logic [12:0] width_m1;
    logic [12:0] height_m1;

    always_ff @(posedge slot_clk[SLOT_Y_BASE]) begin
      luma_base <= slot_wdata[27:0];
    end

    always_ff @(posedge slot_clk[SLOT_CB_BASE]) begin
      cb_base <= slot_wdata[27:0];
    end

    always_ff @(posedge slot_clk[SLOT_CR_BASE]) begin
      cr_base <= slot_wdata[27:0];
    end

    always_ff @(posedge slot_clk[SLOT_PITCH]) begin
      luma_pitch <= slot_wdata[10:0];
      chroma_pitch <= slot_wdata[26:16];
    end

    always_ff @(posedge slot_clk[SLOT_SIZE]) begin
      width_m1 <= slot_wdata[12:0];
      height_m1 <= slot_wdata[28:16];
    end

    assign slot_config[s].luma_base = luma_base;
    assign slot_config[s].cb_base = cb_base;
    assign slot_config[s].cr_base = cr_base;
    assign slot_config[s].luma_pitch = luma_pitch;
    assign slot_config[s].chroma_pitch = chroma_pitch;
    assign slot_config[s].width_m1 = width_m1;
    assign slot_config[s].height_m1 = height_m1;
  end

  // RESTORE REQUEST
  // The write is acknowledged once the progress table has taken the request, so a
  // read that follows it sees the table after the restore.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore_valid <= 1'b0;
    end else if (progress_write) begin
      restore_valid <= 1'b1;
    end else if (restore_ready) begin
      restore_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (progress_write) begin
      restore_slot <= slot;
      restore_rows <= access_wdata[8:0];
      restore_gen <= access_wdata[16];
    end
  end

  // READ
  // Each slot's word is chosen first, then the slot, so the wide select is a plain mux tree.
  logic [15:0][31:0] slot_word;
  logic [31:0]       slot_rdata;
  logic [31:0]       top_rdata;
  logic [31:0]       read_data;

  for (genvar s = 0; s < 16; s++) begin : g_slot_read
    always_comb begin
      case (slot_register)
        SLOT_Y_BASE:   slot_word[s] = {4'd0, slot_config[s].luma_base};
        SLOT_CB_BASE:  slot_word[s] = {4'd0, slot_config[s].cb_base};
        SLOT_CR_BASE:  slot_word[s] = {4'd0, slot_config[s].cr_base};
        SLOT_PITCH:    slot_word[s] = {5'd0, slot_config[s].chroma_pitch, 5'd0, slot_config[s].luma_pitch};
        SLOT_SIZE:     slot_word[s] = {3'd0, slot_config[s].height_m1, 3'd0, slot_config[s].width_m1};
        SLOT_PROGRESS: slot_word[s] = {progress_updated[s], 14'd0, progress_gen[s], 7'd0, progress_rows[s]};
        default:       slot_word[s] = 32'd0;
      endcase
    end
  end

  assign slot_rdata = slot_word[slot];

  always_comb begin
    case (access_addr[2:0])
      ADDR_ID[2:0]:                top_rdata = ID_VALUE;
      ADDR_CONFIG[2:0]:            top_rdata = {24'd0, filter_margin, 2'd0, ctu_size};
      ADDR_STATUS[2:0]:            top_rdata = {30'd0, status_stale, status_axi_error};
      ADDR_AXI_ERRORS[2:0]:        top_rdata = {16'd0, axi_errors};
      ADDR_HIT_LINES[2:0]:         top_rdata = hit_count;
      ADDR_MISS_LINES[2:0]:        top_rdata = miss_count;
      ADDR_OUTPUT_STALLS[2:0]:     top_rdata = output_stalls;
      ADDR_DESCRIPTOR_STALLS[2:0]: top_rdata = descriptor_stalls;
      default:                     top_rdata = 32'd0;
    endcase
  end

  always_comb begin
    if (access_write) begin
      read_data = 32'd0;
    end else if (slot_mapped) begin
      read_data = slot_rdata;
    end else if (top_mapped) begin
      read_data = top_rdata;
    end else begin
      read_data = 32'd0;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_done <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
    end else begin
      access_done <= (access_valid & !progress_write) | (restore_valid & restore_ready);
      if (access_valid) begin
        access_rdata <= read_data;
        access_error <= !mapped;
      end
    end
  end

endmodule
