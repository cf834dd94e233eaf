-- SIZES
const
  ways: 2;                     -- one set, so every line collides
  entries: 2;
  misses: 2;
  picture_rows: 2;             -- CTU rows of the reference picture
  restarts: 2;
  resets: 1;

-- RULE SELECTION
  clamp_bottom: true;          -- required row clamped to the picture's last row
  stale_fetch: false;          -- restart-released pieces fetch their missing lines
  stale_met_sticky: true;      -- a later update leaves a released piece released
  drop_filling: true;          -- a restart drops the slot's lines in flight
  restore_sets_gen: true;      -- a progress write sets the generation after a strobe
  reclaim_waiting: true;       -- an unpinned line that was never fetched can be replaced

type
  way_t: 0..ways-1;
  entry_t: 0..entries-1;
  miss_t: 0..misses-1;
  pos_t: 0..1;                 -- 0 a top line, 1 the picture's bottom line
  rows_t: 0..picture_rows;
  picture_t: 0..restarts+1;
  pin_t: 0..entries;

  line_state_t: enum { invalid, valid, waiting, filling, filling_dropped };
  entry_state_t: enum { free, building, pending };

  line_r: record
    state: line_state_t;
    pin: pin_t;
    pos: pos_t;
    gen: boolean;
  end;

  data_r: record               -- what the data banks hold at a line index
    pos: pos_t;
    picture: picture_t;
    good: boolean;             -- final samples of that picture
  end;

  entry_r: record
    state: entry_state_t;
    pos: pos_t;
    gen: boolean;
    picture: picture_t;        -- picture the descriptor meant
    met: boolean;
    stale: boolean;
    error_flag: boolean;
    needs_fill: boolean;
    requested: boolean;
    way: way_t;
  end;

  miss_r: record
    busy: boolean;
    way: way_t;
    ar_sent: boolean;
    beats: 0..1;
    error_flag: boolean;
    picture: picture_t;
    good: boolean;
  end;

var
  line: array [way_t] of line_r;
  victim_next: way_t;
  data: array [way_t] of data_r;
  entry: array [entry_t] of entry_r;
  older: array [entry_t] of array [entry_t] of boolean;
  lookup_pending: boolean;
  lookup_entry: entry_t;
  miss: array [miss_t] of miss_r;

  table_rows: rows_t;
  table_gen: boolean;
  table_updated: boolean;

  truth_picture: picture_t;    -- what the producer is reconstructing in the slot
  truth_rows: rows_t;
  restarts_left: 0..restarts;
  resets_left: 0..resets;
  restoring: boolean;
  snapshot_valid: boolean;
  snapshot_rows: rows_t;
  snapshot_gen: boolean;

-- FUNCTIONS
function gen_of(p: picture_t): boolean;
begin
  return p % 2 = 1;
end;

function need_rows(p: pos_t): 0..picture_rows+1;
begin
  if p = 0 then
    return 1;
  elsif clamp_bottom then
    return picture_rows;
  else
    return picture_rows + 1;
  end;
end;

function line_rows(p: pos_t): rows_t;
begin
  if p = 0 then return 1; else return picture_rows; end;
end;

function table_met(e: entry_t): boolean;
begin
  return table_gen = entry[e].gen & table_rows >= need_rows(entry[e].pos);
end;

function ready(e: entry_t): boolean;
begin
  return entry[e].state = pending & entry[e].met & !entry[e].needs_fill;
end;

function holders(w: way_t): pin_t;
var n: pin_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = pending & entry[e].way = w then n := n + 1; end;
  end;
  return n;
end;

procedure clear_line(w: way_t);
begin
  line[w].state := invalid;
  undefine line[w].pos;
  undefine line[w].gen;
  if line[w].pin = 0 then undefine data[w]; end;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := free;
  for f: entry_t do
    older[e][f] := false;
    older[f][e] := false;
  end;
end;

-- PROGRESS EVENT
procedure progress_event(restart: boolean);
begin
  for e: entry_t do
    if entry[e].state != free then
      if restart & entry[e].gen != table_gen & !entry[e].stale then
        entry[e].stale := true;
        entry[e].met := true;
        entry[e].error_flag := true;
        if !stale_fetch then
          entry[e].needs_fill := false;
        end;
      elsif !(entry[e].stale & stale_met_sticky) then
        entry[e].met := table_met(e);
      end;
    end;
  end;

  if restart then
    for w: way_t do
      if line[w].state != invalid & line[w].gen != table_gen then
        if line[w].state = valid then
          clear_line(w);
        elsif line[w].state = filling & drop_filling then
          line[w].state := filling_dropped;
        end;
      end;
    end;
  end;
end;

-- FILL
procedure fill(m: miss_t);
var w: way_t;
begin
  w := miss[m].way;
  assert line[w].state = filling | line[w].state = filling_dropped "fill for a line that is not filling";

  data[w].pos := line[w].pos;
  data[w].picture := miss[m].picture;
  data[w].good := miss[m].good & !miss[m].error_flag;

  if !miss[m].error_flag & line[w].state = filling & line[w].gen = table_gen then
    line[w].state := valid;
  else
    clear_line(w);
  end;

  for e: entry_t do
    if entry[e].state = pending & entry[e].way = w then
      entry[e].needs_fill := false;
      if miss[m].error_flag then entry[e].error_flag := true; end;
    end;
  end;

  undefine miss[m];
  miss[m].busy := false;
end;

startstate
begin
  for w: way_t do
    undefine line[w];
    line[w].state := invalid;
    line[w].pin := 0;
    undefine data[w];
  end;
  victim_next := 0;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := free;
    for f: entry_t do older[e][f] := false; end;
  end;
  lookup_pending := false;
  undefine lookup_entry;
  for m: miss_t do
    undefine miss[m];
    miss[m].busy := false;
  end;
  table_rows := 0;
  table_gen := false;
  table_updated := false;
  truth_picture := 0;
  truth_rows := 0;
  restarts_left := restarts;
  resets_left := resets;
  restoring := false;
  snapshot_valid := false;
  undefine snapshot_rows;
  undefine snapshot_gen;
end;

-- ALLOCATE
ruleset p: pos_t; ahead: boolean do
  rule "allocate"
    !restoring & !lookup_pending & (!ahead | restarts_left > 0) &
    exists e: entry_t do entry[e].state = free end
  ==>
  var e: entry_t;
  begin
    e := 0;
    while entry[e].state != free do e := e + 1; end;

    entry[e].state := building;
    entry[e].pos := p;
    entry[e].picture := truth_picture + (ahead ? 1 : 0);
    entry[e].gen := gen_of(entry[e].picture);
    entry[e].met := table_met(e);
    entry[e].stale := false;
    entry[e].error_flag := false;
    entry[e].needs_fill := false;
    entry[e].requested := false;
    for f: entry_t do
      if f != e & entry[f].state != free then older[f][e] := true; end;
    end;

    lookup_pending := true;
    lookup_entry := e;
  end;
endruleset;

-- LOOKUP
rule "lookup"
  lookup_pending
==>
var e: entry_t; hit: boolean; w: way_t; victim_found: boolean; v: way_t;
begin
  e := lookup_entry;
  assert entry[e].state = building "lookup for an entry that is not building";

  hit := false;
  for x: way_t do
    if (line[x].state = valid | line[x].state = waiting | line[x].state = filling) &
       line[x].pos = entry[e].pos & line[x].gen = entry[e].gen then
      hit := true;
      w := x;
    end;
  end;

  if hit then
    line[w].pin := line[w].pin + 1;
    entry[e].way := w;
    entry[e].needs_fill := line[w].state != valid & (stale_fetch | !entry[e].stale);
  else
    victim_found := false;
    for x: way_t do
      if line[x].pin = 0 & !victim_found &
         (line[x].state = invalid | line[x].state = waiting & reclaim_waiting) then
        victim_found := true;
        v := x;
      end;
    end;
    if !victim_found then
      for x: way_t do
        if line[x].pin = 0 & line[x].state = valid & (!victim_found | x = victim_next) then
          victim_found := true;
          v := x;
        end;
      end;
      if victim_found then victim_next := (v + 1) % ways; end;
    end;

    -- No free way: the splitter stalls and retries, nothing is committed
    if !victim_found then return; end;

    line[v].state := waiting;
    undefine data[v];
    line[v].pos := entry[e].pos;
    line[v].gen := entry[e].gen;
    line[v].pin := 1;
    entry[e].way := v;
    entry[e].needs_fill := stale_fetch | !entry[e].stale;
  end;

  entry[e].state := pending;
  lookup_pending := false;
  undefine lookup_entry;
end;

-- FETCH REQUEST
ruleset e: entry_t do
  rule "fetch request"
    entry[e].state = pending & entry[e].met & entry[e].needs_fill & !entry[e].requested
  ==>
  var w: way_t; m: miss_t;
  begin
    w := entry[e].way;
    if line[w].state = waiting then
      if !exists x: miss_t do !miss[x].busy end then return; end;
      m := 0;
      while miss[m].busy do m := m + 1; end;
      line[w].state := filling;
      miss[m].busy := true;
      miss[m].way := w;
      miss[m].ar_sent := false;
      miss[m].beats := 0;
      miss[m].error_flag := false;
    end;
    entry[e].requested := true;
  end;
endruleset;

-- READ REQUEST
ruleset m: miss_t do
  rule "read request"
    miss[m].busy & !miss[m].ar_sent
  ==>
  var w: way_t;
  begin
    w := miss[m].way;

    -- every piece that will take this line must be covered, unless a restart released it
    for e: entry_t do
      if entry[e].state = pending & entry[e].way = w & !entry[e].stale then
        assert truth_picture = entry[e].picture & truth_rows >= line_rows(entry[e].pos)
          "line read before progress covers its piece";
      end;
    end;

    miss[m].ar_sent := true;
    miss[m].picture := truth_picture;
    miss[m].good := truth_rows >= line_rows(line[w].pos);
  end;
endruleset;

-- READ DATA, IN ANY ORDER OF IDS
ruleset m: miss_t; response_error: boolean do
  rule "read data"
    miss[m].busy & miss[m].ar_sent
  ==>
  begin
    if truth_picture != miss[m].picture then miss[m].good := false; end;
    if response_error then miss[m].error_flag := true; end;
    if miss[m].beats = 0 then
      miss[m].beats := 1;
    else
      fill(m);
    end;
  end;
endruleset;

-- ISSUE AND RELEASE
ruleset e: entry_t do
  rule "issue"
    ready(e) & !exists f: entry_t do f != e & ready(f) & older[f][e] end
  ==>
  var w: way_t;
  begin
    w := entry[e].way;
    assert entry[e].stale |
           (line[w].state != waiting & line[w].state != filling & line[w].state != filling_dropped)
      "piece issued with a line missing";
    if !entry[e].error_flag then
      assert !isundefined(data[w].pos) "beat from a line never filled";
      assert data[w].pos = entry[e].pos & data[w].picture = entry[e].picture & data[w].good
        "wrong or unfinished samples delivered without error";
    end;

    assert line[w].pin > 0 "release of an unpinned line";
    line[w].pin := line[w].pin - 1;
    if line[w].pin = 0 & line[w].state = invalid then undefine data[w]; end;
    free_entry(e);
  end;
endruleset;

-- PROGRESS UPDATE
rule "progress update"
  truth_rows < picture_rows
==>
begin
  truth_rows := truth_rows + 1;
  table_rows := truth_rows;
  table_updated := true;
  progress_event(false);
end;

-- SLOT RESTART
rule "slot restart"
  restarts_left > 0 & !restoring
==>
begin
  restarts_left := restarts_left - 1;
  truth_picture := truth_picture + 1;
  truth_rows := 0;
  table_rows := 0;
  table_gen := !table_gen;
  table_updated := true;
  progress_event(true);
end;

-- RESET
rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for w: way_t do
    undefine line[w];
    line[w].state := invalid;
    line[w].pin := 0;
    undefine data[w];
  end;
  victim_next := 0;
  for e: entry_t do
    free_entry(e);
  end;
  lookup_pending := false;
  undefine lookup_entry;
  for m: miss_t do
    undefine miss[m];
    miss[m].busy := false;
  end;
  table_rows := 0;
  table_gen := false;
  table_updated := false;
  restoring := true;
  snapshot_valid := false;
end;

-- APB RESTORE
rule "software reads progress"
  restoring & !snapshot_valid
==>
begin
  snapshot_valid := true;
  snapshot_rows := truth_rows;
  snapshot_gen := gen_of(truth_picture);
end;

-- A strobe of the slot in the cycle of the write drops the whole write. Software
-- sees that in the read-back and writes again.
ruleset strobe_same_cycle: boolean do
  rule "restore write"
    restoring & snapshot_valid & (!strobe_same_cycle | truth_rows < picture_rows)
  ==>
  begin
    if strobe_same_cycle then
      truth_rows := truth_rows + 1;
      table_rows := truth_rows;
      table_updated := true;
      progress_event(false);
    else
      if !table_updated then
        table_rows := snapshot_rows;
        table_gen := snapshot_gen;
      elsif restore_sets_gen then
        table_gen := snapshot_gen;
      end;
      progress_event(false);
      restoring := false;
    end;
    snapshot_valid := false;
    undefine snapshot_rows;
    undefine snapshot_gen;
  end;
endruleset;

-- OWNERSHIP
invariant "pin count equals the pieces holding the line"
  forall w: way_t do line[w].pin = holders(w) end;

invariant "a miss slot serves exactly one line"
  forall m: miss_t do forall n: miss_t do
    m = n | !miss[m].busy | !miss[n].busy | miss[m].way != miss[n].way
  end end;

invariant "a line in flight has exactly one miss slot"
  forall w: way_t do
    (line[w].state = filling | line[w].state = filling_dropped) =
    (exists m: miss_t do miss[m].busy & miss[m].way = w end)
  end;

invariant "one way a key"
  forall v: way_t do forall w: way_t do
    v = w |
    !(line[v].state = valid | line[v].state = waiting | line[v].state = filling) |
    !(line[w].state = valid | line[w].state = waiting | line[w].state = filling) |
    line[v].pos != line[w].pos | line[v].gen != line[w].gen
  end end;

invariant "a piece that needs a fill points at a line not yet filled"
  forall e: entry_t do
    !(entry[e].state = pending & entry[e].needs_fill) |
    line[entry[e].way].state = waiting | line[entry[e].way].state = filling |
    line[entry[e].way].state = filling_dropped
  end;

-- DEADLOCK
-- Restarts and the reset can empty the window on their own, so drain is required once both are spent.
liveness "every piece issues once progress completes"
  restarts_left > 0 | resets_left > 0 |
  (!lookup_pending & forall e: entry_t do entry[e].state = free end);
