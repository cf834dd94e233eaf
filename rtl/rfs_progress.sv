// Table of completed CTU rows and picture generation for the sixteen reference slots.
module rfs_progress
  import rfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     prog_valid,
  input  logic [3:0]               prog_slot,
  input  logic [8:0]               prog_rows,
  input  logic                     restore_valid,
  input  logic [3:0]               restore_slot,
  input  logic [8:0]               restore_rows,
  input  logic                     restore_gen,
  output logic                     restore_ready,
  output logic [15:0][8:0]         progress_rows,
  output logic [15:0]              progress_gen,
  output logic [15:0]              progress_updated,
  output logic                     update_valid,
  output logic [3:0]               update_slot,
  output logic [8:0]               update_rows,
  output logic                     update_gen,
  output logic                     update_restart
);

  // PORT REGISTER
  logic       strobe_valid;
  logic [3:0] strobe_slot;
  logic [8:0] strobe_rows;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_valid <= 1'b0;
    end else begin
      strobe_valid <= prog_valid;
    end
  end

  always_ff @(posedge clk) begin
    strobe_slot <= prog_slot;
    strobe_rows <= prog_rows;
  end

  // RESTORE
  // A restore is held one cycle. A strobe of its slot in the port register wins
  // and the restore is dropped, and a strobe of another slot holds it, because
  // the event is one a cycle. The generation is written even when a strobe came
  // first, since the parity of the restarts before rst_n is lost, but the rows
  // are written only while no strobe has reached the slot.
  logic       held_valid;
  logic [3:0] held_slot;
  logic [8:0] held_rows;
  logic       held_gen;
  logic       held_blocked;
  logic       held_done;
  logic       restore_apply;
  logic       strobe_restart;

  assign restore_ready = !held_valid;
  assign held_blocked = strobe_valid && strobe_slot != held_slot;
  assign held_done = held_valid && !held_blocked;
  assign restore_apply = held_valid && !strobe_valid;
  assign strobe_restart = strobe_rows == 9'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      held_valid <= !held_done;
    end else begin
      held_valid <= restore_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (restore_valid && restore_ready) begin
      held_slot <= restore_slot;
      held_rows <= restore_rows;
      held_gen <= restore_gen;
    end
  end

  // SLOTS
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic       strobe_hit;
    logic       restore_hit;
    logic       gated_clk;
    logic [8:0] rows;
    logic       gen;
    logic       updated;

    assign strobe_hit = strobe_valid && strobe_slot == 4'(s);
    assign restore_hit = restore_apply && held_slot == 4'(s);

    rfs_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (strobe_hit || restore_hit || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        rows <= '0;
        gen <= 1'b0;
        updated <= 1'b0;
      end else if (strobe_hit) begin
        rows <= strobe_rows;
        gen <= gen ^ strobe_restart;
        updated <= 1'b1;
      end else begin
        rows <= updated ? rows : held_rows;
        gen <= held_gen;
      end
    end

    assign progress_rows[s] = rows;
    assign progress_gen[s] = gen;
    assign progress_updated[s] = updated;
  end

  // UPDATE EVENT
  // The event leaves on the same edge as the table change it reports.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= strobe_valid || restore_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe_valid) begin
      update_slot <= strobe_slot;
      update_rows <= strobe_rows;
      update_gen <= progress_gen[strobe_slot] ^ strobe_restart;
      update_restart <= strobe_restart;
    end else if (restore_apply) begin
      update_slot <= held_slot;
      update_rows <= progress_updated[held_slot] ? progress_rows[held_slot] : held_rows;
      update_gen <= held_gen;
      update_restart <= 1'b0;
    end
  end

endmodule
