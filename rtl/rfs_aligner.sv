// Realigns each tile row to the footprint phase and drives the interpolator link.
module rfs_aligner
  import rfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     line_valid,
  input  logic [511:0]             line_data,
  input  line_info_t               line_info,
  output logic                     ip_valid_reg,   // gated with reset_n at the top
  output logic [511:0]             ip_data,
  output logic [39:0]              ip_info,
  input  logic                     ip_ready,
  output logic                     credit_return
);

  localparam int SLICES = 4;                     // one per tile row, banks 2r and 2r+1
  localparam int QUEUE_DEPTH = OUT_CREDITS - 1;  // the output register holds the last credit
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // HELD LINE
  logic                          held_valid;
  logic [SLICES-1:0][127:0]      held_row;
  line_info_t                    held_info;
  logic [SLICES-1:0]             held_clk;

  logic                          emit;
  logic                          uses_next;

  assign emit = held_valid & (line_valid | held_info.row_end);
  assign uses_next = !held_info.row_end & (held_info.phase != 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= line_valid | (held_valid & !emit);
    end
  end

  for (genvar r = 0; r < SLICES; r++) begin : g_held
    rfs_clock_gate u_held_gate (
      .clk        (clk),
      .enable     (line_valid),
      .test_enable(scan_en),
      .gated_clk  (held_clk[r])
    );

    logic [127:0] row_reg;

    always_ff @(posedge held_clk[r]) begin
      row_reg <= line_data[r*128 +: 128];
    end

    assign held_row[r] = row_reg;
  end

  // Sideband rides with slice 0
  always_ff @(posedge held_clk[0]) begin
    held_info <= line_info;
  end

  // FUNNEL
  // Each output sample is sample s + phase of the held row followed by the next row.
  // The next row is zero at a row end, which also covers a flush with no arrival.
  logic [SLICES-1:0][127:0]      beat_row;
  ip_info_t                      beat_info;

  for (genvar r = 0; r < SLICES; r++) begin : g_funnel
    logic [15:0][15:0] pair;
    logic [10:0][15:0] shift_four;
    logic [8:0][15:0]  shift_two;
    logic [7:0][15:0]  shift_one;

    assign pair[7:0] = held_row[r];
    assign pair[15:8] = held_info.row_end ? 128'd0 : line_data[r*128 +: 128];

    for (genvar i = 0; i < 11; i++) begin : g_four
      assign shift_four[i] = held_info.phase[2] ? pair[i+4] : pair[i];
    end

    for (genvar i = 0; i < 9; i++) begin : g_two
      assign shift_two[i] = held_info.phase[1] ? shift_four[i+2] : shift_four[i];
    end

    for (genvar i = 0; i < 8; i++) begin : g_one
      assign shift_one[i] = held_info.phase[0] ? shift_two[i+1] : shift_two[i];
    end

    assign beat_row[r] = shift_one;
  end

  assign beat_info.piece_first = held_info.piece_first;
  assign beat_info.piece_last = held_info.piece_last;
  assign beat_info.error = held_info.error | (uses_next & line_info.error);
  assign beat_info.partial = held_info.row_end & (held_info.phase != 3'd0);
  assign beat_info.phase = held_info.phase;
  assign beat_info.col = held_info.col;
  assign beat_info.row = held_info.row;
  assign beat_info.plane = held_info.plane;
  assign beat_info.tag = held_info.tag;

  // OUTPUT QUEUE
  // Every beat is written at the write pointer whether or not it goes straight to the
  // output register, so the entries' clocks and data never depend on ip_ready.
  logic [QUEUE_BITS-1:0]                     write_pointer;
  logic [QUEUE_BITS-1:0]                     read_pointer;
  logic [QUEUE_BITS:0]                       queue_count;
  logic [QUEUE_DEPTH-1:0][SLICES-1:0][127:0] queue_row;
  ip_info_t [QUEUE_DEPTH-1:0]                queue_info;

  logic                                      queue_empty;
  logic                                      taken;
  logic                                      out_free;
  logic                                      push;
  logic                                      pop;
  logic                                      out_load;

  assign queue_empty = queue_count == '0;
  assign taken = ip_valid_reg & ip_ready;
  assign out_free = !ip_valid_reg | taken;
  assign push = emit & !(queue_empty & out_free);
  assign pop = !queue_empty & out_free;
  assign out_load = out_free & (emit | !queue_empty);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + push - pop;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic [SLICES-1:0] entry_clk;

    for (genvar r = 0; r < SLICES; r++) begin : g_slice
      rfs_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (emit & (write_pointer == QUEUE_BITS'(e))),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[r])
      );

      logic [127:0] row_reg;

      always_ff @(posedge entry_clk[r]) begin
        row_reg <= beat_row[r];
      end

      assign queue_row[e][r] = row_reg;
    end

    ip_info_t info_reg;

    always_ff @(posedge entry_clk[0]) begin
      info_reg <= beat_info;
    end

    assign queue_info[e] = info_reg;
  end

  // OUTPUT REGISTER
  // ip_ready reaches only the control flops and the enables of these gates.
  logic [SLICES-1:0]        out_clk;
  logic [SLICES-1:0][127:0] out_row;
  ip_info_t                 out_info;
  logic [SLICES-1:0][127:0] head_row;            // queue entry at the read pointer

  assign head_row = queue_row[read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ip_valid_reg <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (out_free) begin
        ip_valid_reg <= emit | !queue_empty;
      end
      credit_return <= taken;
    end
  end

  for (genvar r = 0; r < SLICES; r++) begin : g_out
    logic gate_enable;

    assign gate_enable = out_load | (r == 0 && !reset_n);

    rfs_clock_gate u_out_gate (
      .clk        (clk),
      .enable     (gate_enable),
      .test_enable(scan_en),
      .gated_clk  (out_clk[r])
    );

    logic [127:0] row_reg;

    always_ff @(posedge out_clk[r]) begin
      row_reg <= queue_empty ? beat_row[r] : head_row[r];
    end

    assign out_row[r] = row_reg;
  end

  // The sideband is cleared in reset so that ip_info is never unknown
  always_ff @(posedge out_clk[0]) begin
    if (!reset_n) begin
      out_info <= '0;
    end else begin
      out_info <= queue_empty ? beat_info : queue_info[read_pointer];
    end
  end

  assign ip_data = out_row;
  assign ip_info = out_info;

endmodule
