// Four-bank set-associative tag store with line state, pins and bypasses.
module rfs_tag_store
  import rfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     lookup_valid,
  input  lookup_t                  lookup,
  output logic                     lookup_ready,
  output logic                     result_valid,
  output logic [ENTRY_BITS-1:0]    result_entry,
  output logic [1:0]               result_row,
  output logic                     result_last,
  output line_index_t [3:0]        result_index,
  output logic [3:0]               result_missing,
  output logic [3:0]               result_filling,  // missing, and its fetch already sent
  input  logic                     fetch_valid,
  input  miss_t                    fetch,
  output logic                     fetch_ready,
  output logic                     miss_valid,
  output miss_t                    miss,
  input  logic                     miss_ready,
  input  logic                     fill_valid,
  input  line_index_t              fill_index,
  input  logic                     fill_error,
  input  logic                     release_valid,
  input  line_index_t              release_index,
  input  logic                     restart_valid,
  input  logic [3:0]               restart_slot,
  input  logic [15:0]              progress_gen,
  output logic [2:0]               hit_lines,      // lines that hit this cycle
  output logic [2:0]               miss_lines      // lines that missed this cycle
);

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] VALID = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] FILLING = 2'd3;

  // LINE STATE
  logic [LINES-1:0][1:0] line_state;
  logic [LINES-1:0]      line_doomed;              // drop at fill, never matched
  logic [LINES-1:0][5:0] line_pins;
  logic [LINES-1:0][3:0] line_slot;
  logic [LINES-1:0]      line_gen;
  logic [127:0]          set_turn;                 // victim way when both are free

  // COMMIT RECORD OF THE PREVIOUS LOOKUP
  // Lookup decisions reach the line state one cycle late, from these registers, so the
  // tag compare does not drive the state array. The next lookup takes them as a bypass.
  logic [3:0]            last_touch;
  logic [3:0]            last_alloc;
  logic [3:0]            last_way;
  logic [3:0][4:0]       last_word;
  logic [3:0][45:0]      last_tags;                // tag word written back this cycle
  logic [3:0]            last_slot;
  logic                  last_gen;
  logic                  last_doomed;              // slot restarted while the row was checked

  logic                  write_now;
  assign write_now = |last_alloc;

  // REQUEST SELECT
  lookup_t [1:0]         pending;                  // rows to replay after a stall
  logic [1:0]            pending_count;
  logic                  request_from_queue;
  logic                  request_valid;
  lookup_t               request;

  assign request_from_queue = pending_count != 2'd0;
  assign request_valid = request_from_queue ? !write_now : lookup_valid && lookup_ready;
  assign request = request_from_queue ? pending[0] : lookup;

  // BANK MAPPING
  // Each line of a row falls in its own bank, bank = column[1:0].
  logic [3:0][1:0]       request_offset;
  logic [3:0]            request_use;
  logic [3:0][10:0]      request_col;
  logic [3:0][4:0]       request_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [10:0] col;

      request_offset[b] = 2'(b) - request.key.col[1:0];
      request_use[b] = request_valid && request_offset[b] <= request.cols_m1;
      request_col[b] = request.key.col + 11'(request_offset[b]);
      // Icarus rejects a select below a loop-indexed element, so elements are copied first.
      col = request_col[b];
      request_word[b] = {request.key.row[1:0],
                         col[4:2] ^ request.key.row[4:2] ^ {request.key.plane, 1'b0}};
    end
  end

  // TAG BANKS
  logic [3:0][45:0] tag_read_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rfs_tag_ram u_tag_ram (
      .clk         (clk),
      .chip_enable (last_alloc[b] || request_use[b]),
      .write_enable(last_alloc[b]),
      .address     (last_alloc[b] ? last_word[b] : request_word[b]),
      .write_data  (last_tags[b]),
      .read_data   (tag_read_data[b])
    );
  end

  // FETCH
  // The state read here already holds a fetch of the previous cycle, so a repeated fetch
  // of one line finds it filling and sends nothing. A line allocated by a result is in WAIT
  // only from the cycle after result_valid, so it must not be fetched before then.
  logic [LINES-1:0] line_waiting;
  logic             fetch_waiting;
  logic             fetch_go;
  logic             fetch_stale;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      line_waiting[i] = line_state[i] == WAIT;
    end
  end

  assign fetch_waiting = line_waiting[fetch.index];
  assign fetch_go = fetch_valid && fetch_waiting && miss_ready;
  assign fetch_ready = !fetch_waiting || miss_ready;
  assign miss_valid = fetch_go;
  assign miss = fetch;

  // A line fetched for a generation that the slot no longer shows is dropped at its fill.
  assign fetch_stale = line_gen[fetch.index] != progress_gen[fetch.slot];

  // LINE STATE UPDATE
  logic                  restart_gen;
  logic                  record_doomed;
  logic [LINES-1:0]      touch;
  logic [LINES-1:0]      allocate;
  logic [LINES-1:0]      released;
  logic [LINES-1:0]      filled;
  logic [LINES-1:0]      fetched;
  logic [LINES-1:0][1:0] state_update;             // next state without fetches
  logic [LINES-1:0]      doomed_update;
  logic [LINES-1:0][1:0] state_next;
  logic [LINES-1:0]      doomed_next;
  logic [LINES-1:0][5:0] pins_next;
  logic [LINES-1:0]      line_live;                // matchable in the next cycle
  logic [LINES-1:0]      line_ready;               // valid in the next cycle
  logic [LINES-1:0]      line_free;                // replaceable in the next cycle
  logic [LINES-1:0]      line_filling;             // fetch sent before this cycle, in the next cycle

  assign restart_gen = progress_gen[restart_slot];
  assign record_doomed = last_doomed
                      || (restart_valid && last_slot == restart_slot && last_gen != restart_gen);

  // Decoders compare the index rather than shift by it, so an idle request with an index
  // that was never loaded decodes to zero in four-state simulation too.
  for (genvar b = 0; b < 4; b++) begin : g_record
    for (genvar j = 0; j < 64; j++) begin : g_line
      assign touch[64 * b + j] = last_touch[b] && {last_word[b], last_way[b]} == 6'(j);
      assign allocate[64 * b + j] = last_alloc[b] && {last_word[b], last_way[b]} == 6'(j);
    end
  end

  for (genvar i = 0; i < LINES; i++) begin : g_decode
    assign released[i] = release_valid && release_index == 8'(i);
    assign filled[i] = fill_valid && fill_index == 8'(i);
    assign fetched[i] = fetch_go && fetch.index == 8'(i);
  end

  // A line released to no pins in this cycle counts as pinned until the next read, which
  // keeps the pin adder out of the lookup path.
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      logic       restarted;
      logic [1:0] state;
      logic [1:0] update;

      restarted = restart_valid && line_slot[i] == restart_slot && line_gen[i] != restart_gen;
      state = line_state[i];

      state_update[i] = line_state[i];
      doomed_update[i] = line_doomed[i];
      if (allocate[i]) begin
        state_update[i] = WAIT;
        doomed_update[i] = record_doomed;
      end else if (filled[i] && line_state[i] == FILLING) begin
        state_update[i] = fill_error || line_doomed[i] || restarted ? INVALID : VALID;
      end else if (restarted) begin
        if (line_state[i] == VALID) begin
          state_update[i] = INVALID;
        end
        if (state[1]) begin
          doomed_update[i] = 1'b1;
        end
      end

      state_next[i] = fetched[i] ? FILLING : state_update[i];
      doomed_next[i] = doomed_update[i] || (fetched[i] && fetch_stale);
      pins_next[i] = line_pins[i] + 6'(touch[i]) - 6'(released[i]);

      update = state_update[i];
      line_live[i] = update[1] ? !doomed_update[i] : update[0];
      line_ready[i] = state_update[i] == VALID;
      // A waiting line with no pins was left unread by a piece that a restart released.
      line_free[i] = state_update[i] != FILLING && line_pins[i] == 6'd0 && !touch[i];
      line_filling[i] = state_update[i] == FILLING;
    end
  end

  // Slot, generation and the doomed flag are read only while a line is not invalid, and
  // each is written when the line is allocated, so they need no reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_state <= '0;
      line_pins <= '0;
    end else begin
      line_state <= state_next;
      line_pins <= pins_next;
    end
  end

  always_ff @(posedge clk) begin
    line_doomed <= doomed_next;
    for (int i = 0; i < LINES; i++) begin
      if (allocate[i]) begin
        line_slot[i] <= last_slot;
        line_gen[i] <= last_gen;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (last_alloc[b]) begin
        set_turn[{2'(b), last_word[b]}] <= !last_way[b];
      end
    end
  end

  // LOOKUP STAGE REGISTERS
  // The state of both ways is read from the next-state logic, so every update of this
  // cycle except the commit record is already in it.
  logic                  check_valid;
  lookup_t               check_request;
  logic [3:0]            check_use;
  logic [3:0][4:0]       check_word;
  logic [3:0][5:0]       check_col_high;
  logic [3:0][1:0]       check_live;
  logic [3:0][1:0]       check_ready;
  logic [3:0][1:0]       check_free;
  logic [3:0][1:0]       check_filling;
  logic [3:0]            check_turn;
  logic [3:0]            check_same_set;           // same set as the commit record
  logic                  stall;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= request_valid && !stall;
    end
  end

  always_ff @(posedge clk) begin
    check_request <= request;
    for (int b = 0; b < 4; b++) begin
      logic [10:0] col;

      col = request_col[b];
      check_use[b] <= request_use[b];
      check_word[b] <= request_word[b];
      check_col_high[b] <= col[10:5];
      check_turn[b] <= set_turn[{2'(b), request_word[b]}];
      check_same_set[b] <= request_word[b] == check_word[b];
      check_live[b] <= line_live[{2'(b), request_word[b], 1'b0} +: 2];
      check_ready[b] <= line_ready[{2'(b), request_word[b], 1'b0} +: 2];
      check_free[b] <= line_free[{2'(b), request_word[b], 1'b0} +: 2];
      check_filling[b] <= line_filling[{2'(b), request_word[b], 1'b0} +: 2];
    end
  end

  // TAG COMPARE AND VICTIM
  logic [3:0]       forward;
  logic [3:0][45:0] tags;
  logic [3:0][22:0] check_tag;
  logic [3:0][1:0]  present;
  logic [3:0][1:0]  hit_way;
  logic [3:0]       need_line;
  logic [3:0]       stall_bank;
  logic [3:0]       way;
  logic [3:0]       missing;
  logic [3:0]       filling;
  logic [3:0][45:0] tags_written;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0]  live;
      logic [1:0]  ready;
      logic [1:0]  free;
      logic [1:0]  fill_now;
      logic        victim;
      logic [1:0]  set_live;
      logic [1:0]  set_ready;
      logic [1:0]  set_free;
      logic [1:0]  set_filling;
      logic [1:0]  set_present;
      logic [1:0]  set_hit;
      logic [45:0] set_tags;

      forward[b] = check_same_set[b] && last_touch[b];
      tags[b] = forward[b] && last_alloc[b] ? last_tags[b] : tag_read_data[b];
      check_tag[b] = {check_request.key.slot, check_request.key.gen, check_request.key.plane,
                      check_request.key.row[11:2], check_col_high[b]};
      set_live = check_live[b];
      set_ready = check_ready[b];
      set_free = check_free[b];
      set_tags = tags[b];
      set_filling = check_filling[b];
      // A line filled in this cycle hits. With an error it is dropped in this cycle, and the
      // row allocates again, because its result comes too late for the fill broadcast.
      for (int w = 0; w < 2; w++) begin
        logic by_last;
        logic fill_match;
        by_last = forward[b] && last_way[b] == 1'(w);
        fill_match = fill_valid && fill_index == {2'(b), check_word[b], 1'(w)};
        live[w] = (set_live[w] || (by_last && last_alloc[b])) && !(fill_match && fill_error);
        ready[w] = set_ready[w] && !(by_last && last_alloc[b]);
        free[w] = set_free[w] && !by_last;
        fill_now[w] = fill_match && !fill_error;
        set_filling[w] = set_filling[w] && !(by_last && last_alloc[b]);
        set_present[w] = check_use[b] && live[w] && set_tags[23 * w +: 23] == check_tag[b];
        set_hit[w] = set_present[w] && (ready[w] || fill_now[w]);
      end
      present[b] = set_present;
      hit_way[b] = set_hit;

      if (free[0] && free[1]) begin
        victim = ready[0] ? (ready[1] ? check_turn[b] : 1'b1) : 1'b0;
      end else begin
        victim = free[1];
      end

      need_line[b] = check_use[b] && present[b] == 2'b00;
      stall_bank[b] = need_line[b] && free == 2'b00;
      way[b] = set_present != 2'b00 ? set_present[1] : victim && check_use[b];
      missing[b] = check_use[b] && hit_way[b] == 2'b00;
      filling[b] = missing[b] && (set_present & set_filling) != 2'b00;
      tags_written[b] = way[b] ? {check_tag[b], set_tags[22:0]} : {set_tags[45:23], check_tag[b]};
    end
  end

  logic commit;
  assign stall = check_valid && stall_bank != 4'b0000;
  assign commit = check_valid && !stall;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_touch <= '0;
      last_alloc <= '0;
    end else begin
      last_touch <= commit ? check_use : 4'b0000;
      last_alloc <= commit ? need_line : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    last_way <= way;
    last_word <= check_word;
    last_tags <= tags_written;
    last_slot <= check_request.key.slot;
    last_gen <= check_request.key.gen;
    last_doomed <= restart_valid && restart_slot == check_request.key.slot
                   && restart_gen != check_request.key.gen;
  end

  // REPLAY QUEUE
  // A stalled row and the row read behind it go back to the queue in order. The queue
  // never holds more than two rows, because a stall leaves the next cycle without a check.
  logic [1:0] pending_count_next;

  always_comb begin
    if (stall) begin
      pending_count_next = request_valid ? 2'd2 : pending_count + 2'd1;
    end else if (request_valid && request_from_queue) begin
      pending_count_next = pending_count - 2'd1;
    end else begin
      pending_count_next = pending_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_count <= '0;
      lookup_ready <= 1'b0;
    end else begin
      pending_count <= pending_count_next;
      lookup_ready <= pending_count_next == 2'd0 && !(commit && need_line != 4'b0000);
    end
  end

  always_ff @(posedge clk) begin
    if (stall) begin
      pending[0] <= check_request;
      pending[1] <= request_valid ? request : pending[0];
    end else if (request_valid && request_from_queue) begin
      pending[0] <= pending[1];
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      hit_lines <= '0;
      miss_lines <= '0;
    end else begin
      result_valid <= commit;
      hit_lines <= '0;
      miss_lines <= '0;
      if (commit) begin
        hit_lines <= 3'(check_use[0] && !missing[0]) + 3'(check_use[1] && !missing[1])
                   + 3'(check_use[2] && !missing[2]) + 3'(check_use[3] && !missing[3]);
        miss_lines <= 3'(missing[0]) + 3'(missing[1]) + 3'(missing[2]) + 3'(missing[3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    result_entry <= check_request.entry;
    result_row <= check_request.row_in_piece;
    result_last <= check_request.last_row;
    for (int c = 0; c < 4; c++) begin
      logic [1:0] bank;
      bank = check_request.key.col[1:0] + 2'(c);
      result_index[c] <= {bank, check_word[bank], way[bank]};
      result_missing[c] <= missing[bank];
      result_filling[c] <= filling[bank];
    end
  end

endmodule
