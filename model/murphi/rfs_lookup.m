-- SIZES
const
  ways: 2;                     -- one set, so consecutive lookups meet on one SRAM word
  entries: 2;
  misses: 2;
  picture_rows: 2;
  restarts: 1;

-- STALLS AND BYPASSES
  fill_bypass_lookup: true;    -- a fill in the compare cycle counts as a hit
  fill_bypass_write: true;     -- a fill in the entry-write cycle clears its needs-fill bit
  fill_error_bypass: true;     -- that hit also carries the fill's error into the entry
  progress_bypass: true;       -- an event in the alloc cycle reaches the new entry, a restart releasing it
  tag_bypass: true;            -- a pending tag write overrides the compare's read word
  stall_merge: true;           -- a stalled compare keeps the pending write in its word
  fetch_hold: true;            -- no fetch leaves in the cycle of a restart event
  clamp_bottom: true;

type
  way_t: 0..ways-1;
  entry_t: 0..entries-1;
  miss_t: 0..misses-1;
  pos_t: 0..1;                 -- 0 a top line, 1 the picture's bottom line
  rows_t: 0..picture_rows;
  pin_t: 0..entries;

  line_state_t: enum { invalid, valid, waiting, filling, filling_dropped };
  entry_state_t: enum { free, building, pending, issuing };
  miss_state_t: enum { idle, address, beat0, beat1, done };

  tag_r: record
    pos: pos_t;
    gen: boolean;
  end;
  word_t: array [way_t] of tag_r;

  line_r: record
    state: line_state_t;
    pin: pin_t;
    gen: boolean;              -- flops beside the SRAM tag
  end;

  data_r: record
    pos: pos_t;
    gen: boolean;
    good: boolean;
  end;

  entry_r: record
    state: entry_state_t;
    pos: pos_t;
    gen: boolean;
    met: boolean;
    stale: boolean;
    error_flag: boolean;
    needs_fill: boolean;
    requested: boolean;
    way: way_t;
  end;

  miss_r: record
    state: miss_state_t;
    way: way_t;
    pos: pos_t;
    gen: boolean;
    error_flag: boolean;
  end;

var
  -- tag store
  sram: word_t;
  write_valid: boolean;        -- SRAM write in this cycle
  write_word: word_t;
  line: array [way_t] of line_r;
  victim_next: way_t;
  data: array [way_t] of data_r;

  -- lookup pipeline
  read_valid: boolean;         -- lookup register, SRAM address presented
  read_entry: entry_t;
  compare_valid: boolean;      -- SRAM word out, compare and allocate
  compare_entry: entry_t;
  compare_word: word_t;
  result_valid: boolean;       -- result register, entry write
  result_entry: entry_t;
  result_way: way_t;
  result_missing: boolean;
  result_error: boolean;

  -- window
  entry: array [entry_t] of entry_r;
  older: array [entry_t] of array [entry_t] of boolean;
  ready_reg: array [entry_t] of boolean;
  issue_valid: boolean;
  issue_entry: entry_t;

  -- miss engine
  miss: array [miss_t] of miss_r;

  -- progress table
  table_rows: rows_t;
  table_gen: boolean;
  restarts_left: 0..restarts;

-- FUNCTIONS
function need_rows(p: pos_t): 0..picture_rows+1;
begin
  if p = 0 then return 1;
  elsif clamp_bottom then return picture_rows;
  else return picture_rows + 1;
  end;
end;

function line_rows(p: pos_t): rows_t;
begin
  if p = 0 then return 1; else return picture_rows; end;
end;

function covered(gen: boolean; p: pos_t; rows: rows_t; g: boolean): boolean;
begin
  return g = gen & rows >= need_rows(p);
end;

function lookup_hit(s: line_state_t): boolean;
begin
  return s = valid | s = waiting | s = filling;
end;

function holders(w: way_t): pin_t;
var n: pin_t;
begin
  n := 0;
  for e: entry_t do
    if (entry[e].state = pending | entry[e].state = issuing) & entry[e].way = w then n := n + 1; end;
  end;
  if result_valid & result_way = w then n := n + 1; end;
  return n;
end;

function pipeline_empty(): boolean;
begin
  return !read_valid & !compare_valid & !result_valid & !issue_valid;
end;

startstate
begin
  undefine sram;
  write_valid := false;
  undefine write_word;
  for w: way_t do
    undefine line[w];
    line[w].state := invalid;
    line[w].pin := 0;
    undefine data[w];
  end;
  victim_next := 0;
  read_valid := false;
  undefine read_entry;
  compare_valid := false;
  undefine compare_entry;
  undefine compare_word;
  result_valid := false;
  undefine result_entry;
  undefine result_way;
  undefine result_missing;
  undefine result_error;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := free;
    ready_reg[e] := false;
    for f: entry_t do older[e][f] := false; end;
  end;
  issue_valid := false;
  undefine issue_entry;
  for m: miss_t do
    undefine miss[m];
    miss[m].state := idle;
  end;
  table_rows := 0;
  table_gen := false;
  restarts_left := restarts;
end;

-- ONE CLOCK CYCLE
-- Inputs: a new one-line piece (0 none, else position and whether it carries the other generation,
-- which is the next picture, or the previous one in a restart cycle), a progress strobe (0 none,
-- 1 one more row, 2 restart), and one AXI action on a slot (1 address accepted or a good beat,
-- 2 an error beat). Every stage reads the state at the start of the cycle.
ruleset new_piece: 0..4; strobe: 0..2; axi_slot: miss_t; axi_action: 0..2 do
  rule "cycle"
    (new_piece <= 2 | restarts_left > 0) &
    (strobe != 1 | table_rows < picture_rows) &
    (strobe != 2 | restarts_left > 0) &
    (axi_action = 0 | miss[axi_slot].state = address | miss[axi_slot].state = beat0 |
                      miss[axi_slot].state = beat1) &
    (axi_action != 2 | miss[axi_slot].state != address) &
    (axi_action != 0 | axi_slot = 0)
  ==>
  var
    cur_line: array [way_t] of line_r;
    cur_entry: array [entry_t] of entry_r;
    cur_miss: array [miss_t] of miss_r;
    old_rows: rows_t;
    old_gen: boolean;
    fill_now: boolean;
    fill_way: way_t;
    fill_error: boolean;
    view: word_t;
    hit: boolean;
    w: way_t;
    v: way_t;
    victim_found: boolean;
    stall: boolean;
    found: boolean;
    e: entry_t;
    m: miss_t;
    next_compare_valid: boolean;
    next_write_valid: boolean;
    next_word: word_t;
    next_issue_valid: boolean;
    next_issue_entry: entry_t;
  begin
    cur_line := line;
    cur_entry := entry;
    cur_miss := miss;

    -- PROGRESS TABLE (table and event change in the same cycle)
    old_rows := table_rows;
    old_gen := table_gen;
    if strobe = 1 then
      table_rows := table_rows + 1;
    elsif strobe = 2 then
      table_rows := 0;
      table_gen := !table_gen;
      restarts_left := restarts_left - 1;
    end;

    -- RESTART EVENT ON LINES
    if strobe = 2 then
      for x: way_t do
        if cur_line[x].state = valid & cur_line[x].gen != table_gen then
          line[x].state := invalid;
          undefine line[x].gen;
          if cur_line[x].pin = 0 then undefine data[x]; end;
        elsif cur_line[x].state = filling & cur_line[x].gen != table_gen then
          line[x].state := filling_dropped;
        end;
      end;
    end;

    -- FILL BROADCAST (slot that took its last beat in the previous cycle)
    fill_now := false;
    for x: miss_t do
      if cur_miss[x].state = done then
        fill_now := true;
        fill_way := cur_miss[x].way;
        fill_error := cur_miss[x].error_flag;
        undefine miss[x];
        miss[x].state := idle;
      end;
    end;
    if fill_now then
      assert cur_line[fill_way].state = filling | cur_line[fill_way].state = filling_dropped
        "fill for a line that is not filling";
      if !fill_error & line[fill_way].state = filling & cur_line[fill_way].gen = table_gen then
        line[fill_way].state := valid;
      else
        line[fill_way].state := invalid;
        undefine line[fill_way].gen;
      end;
    end;

    -- AXI
    if axi_action != 0 then
      switch cur_miss[axi_slot].state
      case address:
        miss[axi_slot].state := beat0;
      case beat0:
        miss[axi_slot].state := beat1;
        if axi_action = 2 then miss[axi_slot].error_flag := true; end;
      case beat1:
        miss[axi_slot].state := done;
        if axi_action = 2 then miss[axi_slot].error_flag := true; end;
        w := cur_miss[axi_slot].way;
        data[w].pos := cur_miss[axi_slot].pos;
        data[w].gen := cur_miss[axi_slot].gen;
        data[w].good := !miss[axi_slot].error_flag;
      end;
    end;

    -- ISSUE AND RELEASE
    if issue_valid then
      e := issue_entry;
      w := cur_entry[e].way;
      assert cur_entry[e].stale |
             (cur_line[w].state != waiting & cur_line[w].state != filling &
              cur_line[w].state != filling_dropped)
        "piece issued with a line missing";
      if !cur_entry[e].error_flag then
        assert !isundefined(data[w].pos) "beat from a line never filled";
        assert data[w].pos = cur_entry[e].pos & data[w].gen = cur_entry[e].gen & data[w].good
          "wrong samples delivered without error";
      end;
      assert line[w].pin > 0 "release of an unpinned line";
      line[w].pin := line[w].pin - 1;
      if line[w].pin = 0 & line[w].state = invalid then undefine data[w]; end;
      undefine entry[e];
      entry[e].state := free;
      for f: entry_t do
        older[e][f] := false;
        older[f][e] := false;
      end;
    end;

    -- OLDEST-READY PICK OVER THE REGISTERED READY BITS
    next_issue_valid := false;
    for x: entry_t do
      if ready_reg[x] & !exists f: entry_t do f != x & ready_reg[f] & older[f][x] end then
        assert cur_entry[x].state = pending & cur_entry[x].met &
               (cur_entry[x].stale | !cur_entry[x].needs_fill)
          "registered ready bit of a piece that is not ready";
        next_issue_valid := true;
        next_issue_entry := x;
        entry[x].state := issuing;
      end;
    end;

    -- FETCH SCHEDULER, OLDEST FIRST
    found := false;
    for x: entry_t do
      if !(fetch_hold & strobe = 2) & cur_entry[x].state = pending & cur_entry[x].met & !cur_entry[x].stale &
         cur_entry[x].needs_fill & !cur_entry[x].requested &
         !(exists f: entry_t do f != x & older[f][x] & cur_entry[f].state = pending &
             cur_entry[f].met & !cur_entry[f].stale & cur_entry[f].needs_fill &
             !cur_entry[f].requested end) then
        found := true;
        e := x;
      end;
    end;
    if found then
      w := cur_entry[e].way;
      if cur_line[w].state = waiting then
        if exists x: miss_t do cur_miss[x].state = idle end then
          m := 0;
          while cur_miss[m].state != idle do m := m + 1; end;
          assert table_gen = cur_entry[e].gen & table_rows >= line_rows(cur_entry[e].pos)
            "line read before progress covers it";
          line[w].state := filling;
          miss[m].state := address;
          miss[m].way := w;
          miss[m].pos := cur_entry[e].pos;
          miss[m].gen := cur_entry[e].gen;
          miss[m].error_flag := false;
          entry[e].requested := true;
        end;
      else
        entry[e].requested := true;
      end;
    end;

    -- FILL INTO WRITTEN ENTRIES
    if fill_now then
      for x: entry_t do
        if (cur_entry[x].state = pending | cur_entry[x].state = issuing) & cur_entry[x].way = fill_way then
          entry[x].needs_fill := false;
          if fill_error then entry[x].error_flag := true; end;
        end;
      end;
    end;

    -- PROGRESS EVENT ON ENTRIES BUSY BEFORE THIS CYCLE
    if strobe != 0 then
      for x: entry_t do
        if cur_entry[x].state != free then
          if strobe = 2 & cur_entry[x].gen != table_gen & !cur_entry[x].stale then
            entry[x].stale := true;
            entry[x].met := true;
            entry[x].error_flag := true;
          elsif !cur_entry[x].stale then
            entry[x].met := covered(table_gen, cur_entry[x].pos, table_rows, cur_entry[x].gen);
          end;
        end;
      end;
    end;

    -- ENTRY WRITE WITH THE FILL BYPASS
    if result_valid then
      e := result_entry;
      entry[e].state := pending;
      entry[e].way := result_way;
      entry[e].needs_fill := result_missing &
                             !(fill_bypass_write & fill_now & fill_way = result_way);
      if result_error | fill_bypass_write & fill_now & fill_way = result_way & fill_error then
        entry[e].error_flag := true;
      end;
      entry[e].requested := false;
    end;

    -- COMPARE AND ALLOCATE
    result_valid := false;
    undefine result_entry;
    undefine result_way;
    undefine result_missing;
    undefine result_error;
    next_write_valid := false;
    undefine next_word;
    stall := false;
    if compare_valid then
      e := compare_entry;
      view := compare_word;
      if write_valid & tag_bypass then view := write_word; end;

      hit := false;
      for x: way_t do
        if !isundefined(view[x].pos) & lookup_hit(cur_line[x].state) &
           view[x].pos = cur_entry[e].pos & view[x].gen = cur_entry[e].gen then
          hit := true;
          w := x;
        end;
      end;

      if hit then
        line[w].pin := line[w].pin + 1;
        result_valid := true;
        result_entry := e;
        result_way := w;
        result_missing := !(cur_line[w].state = valid |
                            fill_bypass_lookup & fill_now & fill_way = w & cur_line[w].state = filling);
        result_error := fill_error_bypass & fill_now & fill_way = w & fill_error &
                        cur_line[w].state = filling;
      else
        victim_found := false;
        for x: way_t do
          if cur_line[x].pin = 0 & !victim_found &
             (cur_line[x].state = invalid | cur_line[x].state = waiting) then
            victim_found := true;
            v := x;
          end;
        end;
        if !victim_found then
          for x: way_t do
            if cur_line[x].pin = 0 & cur_line[x].state = valid & (!victim_found | x = victim_next) then
              victim_found := true;
              v := x;
            end;
          end;
          if victim_found then victim_next := (v + 1) % ways; end;
        end;

        if victim_found then
          line[v].state := waiting;
          line[v].gen := cur_entry[e].gen;
          line[v].pin := 1;
          undefine data[v];
          next_word := view;
          next_word[v].pos := cur_entry[e].pos;
          next_word[v].gen := cur_entry[e].gen;
          next_write_valid := true;
          result_valid := true;
          result_entry := e;
          result_way := v;
          result_missing := true;
          result_error := false;
        else
          -- no free way, the row stays and nothing is committed
          stall := true;
          if stall_merge & write_valid then compare_word := write_word; end;
        end;
      end;
    end;
    next_compare_valid := stall;

    -- LOOKUP READ (the SRAM port is taken by a tag write in this cycle)
    if read_valid & !stall & !write_valid then
      next_compare_valid := true;
      compare_entry := read_entry;
      compare_word := sram;
      read_valid := false;
      undefine read_entry;
    end;
    compare_valid := next_compare_valid;
    if !compare_valid then
      undefine compare_entry;
      undefine compare_word;
    end;

    -- ALLOCATE WITH THE PROGRESS BYPASS
    if new_piece != 0 & !read_valid & exists x: entry_t do cur_entry[x].state = free end then
      e := 0;
      while cur_entry[e].state != free do e := e + 1; end;
      entry[e].state := building;
      entry[e].pos := (new_piece - 1) % 2;
      entry[e].gen := (new_piece >= 3) != table_gen;
      if progress_bypass then
        entry[e].met := covered(table_gen, entry[e].pos, table_rows, entry[e].gen);
      else
        entry[e].met := covered(old_gen, entry[e].pos, old_rows, entry[e].gen);
      end;
      entry[e].stale := false;
      entry[e].error_flag := false;
      if progress_bypass & strobe = 2 & entry[e].gen != table_gen then
        entry[e].stale := true;
        entry[e].met := true;
        entry[e].error_flag := true;
      end;
      entry[e].needs_fill := false;
      entry[e].requested := false;
      for f: entry_t do
        if f != e & entry[f].state != free then older[f][e] := true; end;
      end;
      read_valid := true;
      read_entry := e;
    end;

    -- READY REGISTER
    for x: entry_t do
      ready_reg[x] := entry[x].state = pending & entry[x].met & (entry[x].stale | !entry[x].needs_fill);
    end;

    issue_valid := next_issue_valid;
    if issue_valid then issue_entry := next_issue_entry; else undefine issue_entry; end;

    -- SRAM WRITE OF THE PREVIOUS COMPARE
    if write_valid then sram := write_word; end;
    write_valid := next_write_valid;
    write_word := next_word;
  end;
endruleset;

-- OWNERSHIP
invariant "pin count equals the pieces holding the line"
  forall w: way_t do line[w].pin = holders(w) end;

invariant "a miss slot serves exactly one line"
  forall m: miss_t do forall n: miss_t do
    m = n | miss[m].state = idle | miss[n].state = idle | miss[m].way != miss[n].way
  end end;

invariant "a line in flight has exactly one miss slot"
  forall w: way_t do
    (line[w].state = filling | line[w].state = filling_dropped) =
    (exists m: miss_t do miss[m].state != idle & miss[m].way = w end)
  end;

invariant "SRAM tag and line state agree"
  forall w: way_t do
    line[w].state = invalid | line[w].state = filling_dropped |
    write_valid & !isundefined(write_word[w].gen) & write_word[w].gen = line[w].gen |
    !write_valid & !isundefined(sram[w].gen) & sram[w].gen = line[w].gen
  end;

invariant "one way a key"
  forall v: way_t do forall w: way_t do
    v = w | !lookup_hit(line[v].state) | !lookup_hit(line[w].state) |
    line[v].gen != line[w].gen |
    (write_valid -> write_word[v].pos != write_word[w].pos) &
    (!write_valid -> sram[v].pos != sram[w].pos)
  end end;

-- DEADLOCK
-- A restart empties the window on its own, so drain is required once it is spent.
liveness "every piece issues once progress completes"
  restarts_left > 0 | pipeline_empty() & forall e: entry_t do entry[e].state = free end;
