// Reorder window of pending pieces with an oldest-ready age-matrix pick.
module rfs_window
  import rfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  output logic                     free_valid,
  output logic [ENTRY_BITS-1:0]    free_entry,
  input  logic                     alloc_valid,
  input  piece_t                   alloc_piece,
  input  logic                     result_valid,
  input  logic [ENTRY_BITS-1:0]    result_entry,
  input  logic [1:0]               result_row,
  input  logic                     result_last,
  input  line_index_t [3:0]        result_index,
  input  logic [3:0]               result_missing,
  input  logic [3:0]               result_filling,
  input  logic [15:0][8:0]         progress_rows,
  input  logic [15:0]              progress_gen,
  input  logic                     update_valid,
  input  logic [3:0]               update_slot,
  input  logic [8:0]               update_rows,
  input  logic                     update_gen,
  input  logic                     update_restart,
  output logic                     fetch_valid,
  output miss_t                    fetch,
  input  logic                     fetch_ready,
  input  logic                     fill_valid,
  input  line_index_t              fill_index,
  input  logic                     fill_error,
  output logic                     read_valid,
  output line_index_t              read_index,
  output line_info_t               read_info,
  input  logic                     read_grant,
  output logic                     release_valid,
  output line_index_t              release_index,
  input  logic                     credit_return,
  output logic                     stale_pulse
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int CREDIT_BITS = $clog2(OUT_CREDITS + 1);

  typedef struct packed {
    logic [7:0]  tag;
    logic [3:0]  slot;
    logic        gen;
    logic [1:0]  plane;
    logic [11:0] row;                          // first tile row
    logic [10:0] col;                          // first tile column
    logic [1:0]  rows_m1;
    logic [1:0]  cols_m1;
    logic [2:0]  phase;
    logic [8:0]  need_rows;
  } header_t;

  // Bits 7:1 of a line index are its set, which the tag store derives from the
  // line key alone. An entry therefore keeps only the way of each line and
  // rebuilds the index from the piece origin.
  function automatic logic [6:0] set_of(input logic [4:0] row, input logic [4:0] col,
                                        input logic [1:0] plane);
    return {col[1:0], row[1:0], col[4:2] ^ row[4:2] ^ {plane, 1'b0}};
  endfunction

  // ENTRY STATE
  header_t          header [DEPTH];            // on the entry's gated clock
  logic [DEPTH-1:0] busy;
  logic [DEPTH-1:0] building;                  // lookup results still to come
  logic [DEPTH-1:0] met;                       // progress covers the piece
  logic [DEPTH-1:0] stale;                     // released by a slot restart
  logic [DEPTH-1:0] ready;
  logic [15:0]      way [DEPTH];
  logic [15:0]      needs_fill [DEPTH];
  logic [15:0]      requested [DEPTH];         // fetch sent, or fill error once the line is filled
  logic [DEPTH-1:0] older [DEPTH];             // bit j of older[e]: entry j was allocated before e

  logic [DEPTH-1:0] busy_next;
  logic [DEPTH-1:0] building_next;
  logic [DEPTH-1:0] met_next;
  logic [DEPTH-1:0] stale_next;
  logic [DEPTH-1:0] ready_next;
  logic [15:0]      needs_fill_next [DEPTH];
  logic [15:0]      requested_next [DEPTH];

  // ALLOCATION
  logic [DEPTH-1:0] alloc_hit;
  header_t          alloc_header;
  logic             alloc_event;
  logic             alloc_gen;
  logic [8:0]       alloc_rows;
  logic             alloc_stale;
  logic             alloc_met;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      alloc_hit[e] = alloc_valid && free_entry == ENTRY_BITS'(e);
    end
  end

  always_comb begin
    alloc_header.tag = alloc_piece.tag;
    alloc_header.slot = alloc_piece.slot;
    alloc_header.gen = alloc_piece.gen;
    alloc_header.plane = alloc_piece.plane;
    alloc_header.row = alloc_piece.row;
    alloc_header.col = alloc_piece.col;
    alloc_header.rows_m1 = alloc_piece.rows_m1;
    alloc_header.cols_m1 = alloc_piece.cols_m1;
    alloc_header.phase = alloc_piece.phase;
    alloc_header.need_rows = alloc_piece.need_rows;
  end

  // The table changes in the same cycle as its event, but the new entry is not
  // yet there to see the event, so the event is taken over the table.
  assign alloc_event = update_valid && update_slot == alloc_piece.slot;
  assign alloc_gen = alloc_event ? update_gen : progress_gen[alloc_piece.slot];
  assign alloc_rows = alloc_event ? update_rows : progress_rows[alloc_piece.slot];
  assign alloc_stale = alloc_event && update_restart && alloc_piece.gen != update_gen;
  assign alloc_met = alloc_stale || (alloc_piece.gen == alloc_gen && alloc_rows >= alloc_piece.need_rows);

  // ENTRY HEADERS
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic    gated_clk;
    header_t stored;

    rfs_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (alloc_hit[e]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= alloc_header;
    end

    assign header[e] = stored;
  end

  // AGE MATRIX
  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_col
      logic first_older;                       // entry i allocated before entry j

      always_ff @(posedge clk) begin
        if (alloc_hit[j]) begin
          first_older <= 1'b1;
        end else if (alloc_hit[i]) begin
          first_older <= 1'b0;
        end
      end

      assign older[j][i] = first_older;
      assign older[i][j] = !first_older;
    end
  end

  // FREE ENTRY
  // An entry taken for issue this cycle shows up as free one cycle later.
  logic [DEPTH-1:0]      free_mask;
  logic                  free_valid_next;
  logic [ENTRY_BITS-1:0] free_entry_next;

  assign free_mask = ~(busy | alloc_hit);
  assign free_valid_next = |free_mask;

  always_comb begin
    free_entry_next = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (free_mask[e]) begin
        free_entry_next = ENTRY_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b1;
      free_entry <= '0;
    end else begin
      free_valid <= free_valid_next;
      free_entry <= free_entry_next;
    end
  end

  // FILL COMPARATORS
  // A fill index fixes the bank column and the row modulo four, so each entry
  // decodes the one line position that can hold it and checks the rest of the
  // set and the way there. The column and row carries pick one of four set
  // patterns that depend on the entry's own flops only.
  logic [15:0] fill_hit [DEPTH];               // fill, or request taken, of the line

  // A request that the tag store took marks its line as requested in every entry
  // that waits for it, so no other entry spends a request on it. The mark shares
  // the fill comparators and goes out in the first or second cycle after the
  // request that has no fill, or is dropped. A dropped mark costs a request that
  // the tag store takes without a read, while a late one could reach a line that
  // was filled and allocated again since.
  logic        sent_valid;
  logic        sent_wait;                      // held one cycle behind a fill
  line_index_t sent_index;
  logic        compare_valid;
  line_index_t compare_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_valid <= 1'b0;
      sent_wait <= 1'b0;
    end else if (fetch_valid && fetch_ready) begin
      sent_valid <= 1'b1;
      sent_wait <= 1'b0;
    end else begin
      sent_valid <= sent_valid && fill_valid && !sent_wait;
      sent_wait <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_ready) begin
      sent_index <= fetch.index;
    end
  end

  assign compare_valid = fill_valid || sent_valid;
  assign compare_index = fill_valid ? fill_index : sent_index;

  for (genvar e = 0; e < DEPTH; e++) begin : g_fill
    logic [1:0] col_offset;
    logic [1:0] row_offset;
    logic       col_carry;
    logic       row_carry;
    logic [2:0] col_high_next;
    logic [2:0] row_high_next;
    logic [2:0] col_high;
    logic [2:0] row_high;
    logic       mix_match;
    header_t    entry_header;

    // Icarus cannot select a field of an array element, so each loop copies the header first.
    assign entry_header = header[e];
    assign col_offset = compare_index[7:6] - entry_header.col[1:0];
    assign row_offset = compare_index[5:4] - entry_header.row[1:0];
    assign col_carry = compare_index[7:6] < entry_header.col[1:0];
    assign row_carry = compare_index[5:4] < entry_header.row[1:0];
    assign col_high_next = entry_header.col[4:2] + 3'd1;
    assign row_high_next = entry_header.row[4:2] + 3'd1;
    assign col_high = col_carry ? col_high_next : entry_header.col[4:2];
    assign row_high = row_carry ? row_high_next : entry_header.row[4:2];
    assign mix_match = (col_high ^ row_high ^ {entry_header.plane, 1'b0}) == compare_index[3:1];

    for (genvar l = 0; l < 16; l++) begin : g_line
      assign fill_hit[e][l] = compare_valid && mix_match && col_offset == 2'(l % 4) && row_offset == 2'(l / 4)
                              && way[e][l] == compare_index[0];
    end
  end

  // LOOKUP RESULTS
  logic [DEPTH-1:0] result_hit;
  logic [3:0]       result_filled;             // fill of that line in the insert cycle

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      result_hit[e] = result_valid && result_entry == ENTRY_BITS'(e);
    end
    for (int c = 0; c < 4; c++) begin
      result_filled[c] = fill_valid && fill_index == result_index[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (result_hit[e]) begin
        for (int c = 0; c < 4; c++) begin
          line_index_t index;

          index = result_index[c];
          way[e][{result_row, 2'(c)}] <= index[0];
        end
      end
    end
  end

  // PROGRESS EVENTS
  logic [DEPTH-1:0] event_hit;
  logic [DEPTH-1:0] event_stale;
  logic [DEPTH-1:0] event_met;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      header_t entry_header;

      entry_header = header[e];
      event_hit[e] = update_valid && busy[e] && entry_header.slot == update_slot;
      event_stale[e] = event_hit[e] && update_restart && entry_header.gen != update_gen;
      event_met[e] = entry_header.gen == update_gen && update_rows >= entry_header.need_rows;
    end
  end

  // OLDEST-READY PICK
  logic [DEPTH-1:0] pick;
  logic             pick_valid;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      pick[e] = ready[e] && !(|(ready & older[e]));
    end
  end

  assign pick_valid = |ready;

  // ISSUE
  logic             issue_valid;
  logic [1:0]       issue_r;
  logic [1:0]       issue_c;
  logic [1:0]       issue_rows_m1;
  logic [1:0]       issue_cols_m1;
  logic [10:0]      issue_col;                 // first tile column of the piece
  logic [15:0]      issue_way;
  logic [15:0]      issue_error;
  logic [CREDIT_BITS-1:0] credits;
  logic             credit_ok;
  logic             read_fire;
  logic             advance;
  logic             take;
  logic [DEPTH-1:0] take_hit;

  assign read_valid = issue_valid && credit_ok;
  assign read_fire = read_valid && read_grant;
  assign release_valid = read_fire;
  assign release_index = read_index;

  // The next piece is taken in the cycle in which the last line of the current
  // one leaves, so pieces issue back to back.
  assign advance = !issue_valid || (read_fire && read_info.piece_last);
  assign take = advance && pick_valid;
  assign take_hit = pick & {DEPTH{take}};

  // Picked entry
  logic [7:0]  pick_tag;
  logic [1:0]  pick_plane;
  logic [11:0] pick_row;
  logic [10:0] pick_col;
  logic [1:0]  pick_rows_m1;
  logic [1:0]  pick_cols_m1;
  logic [2:0]  pick_phase;
  logic [15:0] pick_way;
  logic [15:0] pick_error;

  always_comb begin
    pick_tag = '0;
    pick_plane = '0;
    pick_row = '0;
    pick_col = '0;
    pick_rows_m1 = '0;
    pick_cols_m1 = '0;
    pick_phase = '0;
    pick_way = '0;
    pick_error = '0;
    for (int e = 0; e < DEPTH; e++) begin
      header_t entry_header;

      entry_header = header[e];
      pick_tag |= entry_header.tag & {8{pick[e]}};
      pick_plane |= entry_header.plane & {2{pick[e]}};
      pick_row |= entry_header.row & {12{pick[e]}};
      pick_col |= entry_header.col & {11{pick[e]}};
      pick_rows_m1 |= entry_header.rows_m1 & {2{pick[e]}};
      pick_cols_m1 |= entry_header.cols_m1 & {2{pick[e]}};
      pick_phase |= entry_header.phase & {3{pick[e]}};
      pick_way |= way[e] & {16{pick[e]}};
      pick_error |= (requested[e] | {16{stale[e]}}) & {16{pick[e]}};
    end
  end

  // Next line of the current piece
  logic        step_row;
  logic [1:0]  step_r;
  logic [1:0]  step_c;
  logic [11:0] step_tile_row;
  logic [10:0] step_tile_col;
  logic [3:0]  step_line;

  assign step_row = read_info.row_end;
  assign step_r = step_row ? issue_r + 2'd1 : issue_r;
  assign step_c = step_row ? 2'd0 : issue_c + 2'd1;
  assign step_tile_row = step_row ? read_info.row + 12'd1 : read_info.row;
  assign step_tile_col = step_row ? issue_col : read_info.col + 11'd1;
  assign step_line = {step_r, step_c};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      issue_r <= 2'd0;
      issue_c <= 2'd0;
      issue_rows_m1 <= pick_rows_m1;
      issue_cols_m1 <= pick_cols_m1;
      issue_col <= pick_col;
      issue_way <= pick_way;
      issue_error <= pick_error;
      read_index <= {set_of(pick_row[4:0], pick_col[4:0], pick_plane), pick_way[0]};
      read_info.tag <= pick_tag;
      read_info.plane <= pick_plane;
      read_info.row <= pick_row;
      read_info.col <= pick_col;
      read_info.phase <= pick_phase;
      read_info.row_end <= pick_cols_m1 == 2'd0;
      read_info.error <= pick_error[0];
      read_info.piece_first <= 1'b1;
      read_info.piece_last <= pick_rows_m1 == 2'd0 && pick_cols_m1 == 2'd0;
    end else if (read_fire) begin
      issue_r <= step_r;
      issue_c <= step_c;
      read_index <= {set_of(step_tile_row[4:0], step_tile_col[4:0], read_info.plane), issue_way[step_line]};
      read_info.row <= step_tile_row;
      read_info.col <= step_tile_col;
      read_info.row_end <= step_c == issue_cols_m1;
      read_info.error <= issue_error[step_line];
      read_info.piece_first <= 1'b0;
      read_info.piece_last <= step_r == issue_rows_m1 && step_c == issue_cols_m1;
    end
  end

  // Output credits, one a line
  logic [CREDIT_BITS-1:0] credits_next;

  assign credits_next = credits - CREDIT_BITS'(read_fire) + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_BITS'(OUT_CREDITS);
      credit_ok <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ok <= credits_next != '0;
    end
  end

  // FETCH SCHEDULER
  // Stage one takes an entry with progress met and a line that needs a fill and
  // was not yet sent, and marks that line sent. Stage two forms the
  // request. Stage one loads only when it is empty, which keeps fetch_ready out
  // of the entries' load enables. One request every two cycles matches the two
  // read beats of a fill.
  logic [15:0]           want_line [DEPTH];
  logic [DEPTH-1:0]      want;
  logic [DEPTH-1:0]      want_upper;          // at or above the turn
  logic [DEPTH-1:0]      want_search;
  logic [DEPTH-1:0]      fetch_pick;
  logic [ENTRY_BITS-1:0] fetch_pick_entry;
  logic [ENTRY_BITS-1:0] fetch_turn;
  logic                  select_take;
  logic [DEPTH-1:0]      released;            // stale, or made stale by this cycle's event

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      want_line[e] = needs_fill[e] & ~requested[e];
      want[e] = busy[e] && met[e] && !stale[e] && |want_line[e];
      want_upper[e] = want[e] && ENTRY_BITS'(e) >= fetch_turn;
    end
  end

  assign released = stale | event_stale;

  // Rotating pick that stays on an entry until all its lines are sent
  assign want_search = |want_upper ? want_upper : want;

  always_comb begin
    fetch_pick = '0;
    fetch_pick_entry = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (want_search[e]) begin
        fetch_pick = DEPTH'(1) << e;
        fetch_pick_entry = ENTRY_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_turn <= '0;
    end else if (select_take) begin
      fetch_turn <= fetch_pick_entry;
    end
  end

  // Candidate of the oldest wanting entry, its first wanting line
  logic [3:0]  candidate_slot;
  logic [1:0]  candidate_plane;
  logic [11:0] candidate_row;
  logic [10:0] candidate_col;
  logic [15:0] candidate_want;
  logic [15:0] candidate_way;
  logic [15:0] candidate_first;
  logic [3:0]  candidate_line;
  logic [4:0]  candidate_row_low;
  logic [4:0]  candidate_col_low;
  line_index_t candidate_index;
  logic        candidate_filled;

  always_comb begin
    candidate_slot = '0;
    candidate_plane = '0;
    candidate_row = '0;
    candidate_col = '0;
    candidate_want = '0;
    candidate_way = '0;
    for (int e = 0; e < DEPTH; e++) begin
      header_t entry_header;

      entry_header = header[e];
      candidate_slot |= entry_header.slot & {4{fetch_pick[e]}};
      candidate_plane |= entry_header.plane & {2{fetch_pick[e]}};
      candidate_row |= entry_header.row & {12{fetch_pick[e]}};
      candidate_col |= entry_header.col & {11{fetch_pick[e]}};
      candidate_want |= want_line[e] & {16{fetch_pick[e]}};
      candidate_way |= way[e] & {16{fetch_pick[e]}};
    end
  end

  always_comb begin
    candidate_first = '0;
    candidate_line = '0;
    for (int l = 15; l >= 0; l--) begin
      if (candidate_want[l]) begin
        candidate_first = 16'd1 << l;
        candidate_line = 4'(l);
      end
    end
  end

  assign candidate_row_low = candidate_row[4:0] + {3'd0, candidate_line[3:2]};
  assign candidate_col_low = candidate_col[4:0] + {3'd0, candidate_line[1:0]};
  assign candidate_index = {set_of(candidate_row_low, candidate_col_low, candidate_plane), candidate_way[candidate_line]};
  assign candidate_filled = fill_valid && fill_index == candidate_index;

  // Stage one
  // A held request is dropped when its line is filled or its entry is released
  // by a restart. Either way the line can lose its last pin, be replaced and be
  // allocated to another key before the request reaches the tag store, which
  // checks only the line's state.
  logic        select_valid;
  logic        select_load;
  logic        select_drop;
  logic        select_move;
  logic [ENTRY_BITS-1:0] select_entry;
  logic [3:0]  select_slot;
  logic [1:0]  select_plane;
  logic [11:0] select_row;
  logic [10:0] select_col;
  logic [1:0]  select_r;
  logic [1:0]  select_c;
  line_index_t select_index;
  logic        request_open;

  // The line is marked sent even when its fill arrives in the same cycle, where
  // the fill wins, so the fill comparison stays off the marking path.
  assign select_take = !select_valid && |want;
  assign select_load = select_take && !candidate_filled;
  assign select_drop = (fill_valid && fill_index == select_index) || released[select_entry];
  assign request_open = !fetch_valid || fetch_ready;
  assign select_move = select_valid && request_open && !select_drop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= select_load || (select_valid && !request_open && !select_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (select_take) begin
      select_entry <= fetch_pick_entry;
      select_slot <= candidate_slot;
      select_plane <= candidate_plane;
      select_row <= candidate_row;
      select_col <= candidate_col;
      select_r <= candidate_line[3:2];
      select_c <= candidate_line[1:0];
      select_index <= candidate_index;
    end
  end

  // Stage two
  // A request waiting here is on a line in WAIT, which no fill can reach, so
  // only a release drops it.
  logic [ENTRY_BITS-1:0] fetch_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else if (request_open) begin
      fetch_valid <= select_move;
    end else if (released[fetch_entry]) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_move) begin
      fetch_entry <= select_entry;
      fetch.index <= select_index;
      fetch.slot <= select_slot;
      fetch.plane <= select_plane;
      fetch.row <= select_row + {10'd0, select_r};
      fetch.col <= select_col + {9'd0, select_c};
    end
  end

  // ENTRY NEXT STATE
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      header_t entry_header;

      entry_header = header[e];
      busy_next[e] = alloc_hit[e] || (busy[e] && !take_hit[e]);

      if (alloc_hit[e]) begin
        building_next[e] = 1'b1;
      end else if (result_hit[e] && result_last) begin
        building_next[e] = 1'b0;
      end else begin
        building_next[e] = building[e];
      end

      if (alloc_hit[e]) begin
        met_next[e] = alloc_met;
        stale_next[e] = alloc_stale;
      end else if (event_hit[e]) begin
        met_next[e] = stale[e] || event_stale[e] || event_met[e];
        stale_next[e] = stale[e] || event_stale[e];
      end else begin
        met_next[e] = met[e];
        stale_next[e] = stale[e];
      end

      for (int l = 0; l < 16; l++) begin
        if (alloc_hit[e]) begin
          needs_fill_next[e][l] = 1'b0;
          requested_next[e][l] = 1'b0;
        end else if (result_hit[e] && result_row == 2'(l / 4)) begin
          needs_fill_next[e][l] = result_missing[l % 4] && entry_header.cols_m1 >= 2'(l % 4) && !result_filled[l % 4];
          requested_next[e][l] = result_missing[l % 4]
                                 && (result_filled[l % 4] ? fill_error : result_filling[l % 4]);
        end else if (needs_fill[e][l] && fill_hit[e][l] && fill_valid) begin
          needs_fill_next[e][l] = 1'b0;
          requested_next[e][l] = fill_error;
        end else begin
          needs_fill_next[e][l] = needs_fill[e][l];
          requested_next[e][l] = requested[e][l] || (select_take && fetch_pick[e] && candidate_first[l])
                                 || (needs_fill[e][l] && fill_hit[e][l]);
        end
      end

      // A new entry is still building, so its ready bit leaves out the allocation's
      // progress compare, which is the deepest path into this flop.
      ready_next[e] = !alloc_hit[e] && busy[e] && !take_hit[e] && !building_next[e]
                      && (event_hit[e] ? stale[e] || event_stale[e] || event_met[e] : met[e])
                      && (stale[e] || event_stale[e] || !(|needs_fill_next[e]));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      building <= '0;
      met <= '0;
      stale <= '0;
      ready <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        needs_fill[e] <= '0;
        requested[e] <= '0;
      end
    end else begin
      busy <= busy_next;
      building <= building_next;
      met <= met_next;
      stale <= stale_next;
      ready <= ready_next;
      for (int e = 0; e < DEPTH; e++) begin
        needs_fill[e] <= needs_fill_next[e];
        requested[e] <= requested_next[e];
      end
    end
  end

  // STALE RELEASE
  // An entry taken for issue in the restart cycle leaves as it is and is not
  // counted as released.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stale_pulse <= 1'b0;
    end else begin
      stale_pulse <= |(event_stale & ~stale & ~take_hit) || (alloc_valid && alloc_stale);
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // The checks wait for the first reset, since a random start state means nothing.
  header_t result_header;
  logic    reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    result_header = '0;
    for (int e = 0; e < DEPTH; e++) begin
      result_header |= header[e] & {$bits(header_t){result_hit[e]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && alloc_valid && !free_valid) begin
      $error("allocation without a free entry");
    end
    if (reset_seen && reset_n && result_valid && !(busy[result_entry] && building[result_entry])) begin
      $error("lookup result for entry %0d, which is not being built", result_entry);
    end
    for (int c = 0; c < 4; c++) begin
      line_index_t index;

      index = result_index[c];
      if (reset_seen && reset_n && result_valid && result_header.cols_m1 >= 2'(c)
          && index[7:1] != set_of(result_header.row[4:0] + {3'd0, result_row},
                                  result_header.col[4:0] + 5'(c), result_header.plane)) begin
        $error("line index %h of entry %0d is not in the set of its key", result_index[c], result_entry);
      end
    end
  end
`endif

endmodule
