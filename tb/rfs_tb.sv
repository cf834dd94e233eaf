module rfs_tb;
  import rfs_tb_pkg::*;

  localparam real SKEW = 0.1;                    // inputs change this long after the clock edge
  localparam real PCLK_PERIOD = 10.02;           // slightly off 10 ns, so pclk slides across clk

  // CLOCKS AND RESETS
  real  clk_period = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(3.71);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // DUT
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         pu_valid = 1'b0;
  logic         pu_ready;
  logic [127:0] pu_data = '0;
  logic         prog_valid = 1'b0;
  logic [3:0]   prog_slot = '0;
  logic [8:0]   prog_rows = '0;
  logic         ip_valid;
  logic         ip_ready = 1'b0;
  logic [511:0] ip_data;
  logic [39:0]  ip_info;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [4:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [4:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:2]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  rfs dut (.*);

  // RUN STATE
  string test_name = "workload";
  bit    verbose = 1'b0;
  longint cycle = 0;
  int failures = 0;
  string first_failure = "";

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    if (failures == 0) first_failure = text;
    failures++;
    if (failures <= 25) $display("%0.3f ns: check failed: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL %s", first_failure);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 400000.0;
    #(limit_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
    finish_run();
  end

  // SOFTWARE AND PRODUCER VIEW
  // picture is what software means each slot to hold; dut_* mirrors what the block's
  // registers and progress table hold by the specification, and drops to reset values
  // with rst_n.
  slot_setup_t picture [16];
  bit          live [16];
  int          epoch [16];                       // picture number in the slot, new data each restart
  int          final_rows [16];                  // highest count sent in this picture
  int          producer_rows [16];               // last count sent
  bit          allow_early [16];                 // restart-released pieces may fetch early
  slot_setup_t dut_slots [16];
  int          dut_rows [16];
  int          dut_gen [16];
  bit          dut_updated [16];
  int          config_value = 32'h82;            // what software keeps in CONFIG
  int          dut_config = 32'h82;

  function automatic int dut_ctu_log2();
    return ctu_log2_of(dut_config & 3);
  endfunction

  function automatic int dut_margin();
    return (dut_config >> 4) & 15;
  endfunction

  // RESET VIEW
  // Models of the two-stage synchronizers: where the model reads 0 before an edge the
  // domain is in reset at that edge, and every ready and valid of its ports must be 0.
  // They start as if out of reset, so that nothing is judged before the power-up reset
  // has passed through the block's own synchronizers.
  bit clk_sync1 = 1'b1;
  bit clk_sync2 = 1'b1;
  bit pclk_sync1 = 1'b1;
  bit pclk_sync2 = 1'b1;
  bit reset_seen = 1'b0;
  bit port_garbage = 1'b0;                       // drive random inputs while in reset
  bit reset_offer = 1'b0;                        // with port_garbage, pu_valid stays high
  int clk_resets = 0;
  int apb_resets = 0;

  // SCOREBOARD
  class piece_c;
    int           tag;
    int           plane;
    int           row0;
    int           col0;
    int           unit_number;
    int           slot;
    int           gen;
    bit           stale;
    bit           strict;
    int           python_first;
    logic [551:0] beats [$];
    logic [551:0] alternate [$];                 // beats if an optional error fill reaches the piece
  endclass

  piece_c pending [$];
  piece_c current;
  bit     current_open = 1'b0;
  int     current_beat = 0;
  longint beats_seen = 0;
  longint pieces_seen = 0;
  longint lines_expected = 0;
  longint last_beat_cycle = 0;
  int     error_halves [longint];                // line address to beats that return an error
  int     error_optional [longint];              // the same, for lines that a piece may get either way
  logic [551:0] python_beats [0:4095];

  longint accept_edge [256];
  bit     latency_open [256];
  bit     latency_measure [256];
  int     worst_latency = 0;
  longint window_start = -1;
  longint window_beats = 0;
  longint window_pieces = 0;
  longint window_length = 0;

  function automatic logic [511:0] tile_data(slot_setup_t setup, int plane, int row, int col, int salt,
                                             output bit errored);
    logic [511:0] data;
    logic [39:0]  address;
    int           mask;
    address = line_address(setup, plane, row, col);
    mask = error_halves.exists(longint'(address)) ? error_halves[longint'(address)] : 0;
    errored = mask != 0;
    for (int r = 0; r < 4; r++) begin
      for (int s = 0; s < 8; s++) begin
        logic [15:0] word;
        word = memory_word(address + 40'((r * 8 + s) * 2), salt);
        if (mask[r / 2]) word = ~word;
        data[(r * 8 + s) * 16 +: 16] = word;
      end
    end
    return data;
  endfunction

  function automatic void expect_beats(unit_t u, slot_setup_t setup, piece_desc_t piece, int salt, bit stale,
                                       piece_c target);
    int last_col;
    last_col = piece.col0 + piece.cols - 1;
    for (int row = piece.row0; row < piece.row0 + piece.rows; row++) begin
      for (int col = piece.col0; col <= last_col; col++) begin
        logic [511:0] own;
        logic [511:0] following;
        logic [511:0] data;
        logic [39:0]  info;
        bit           own_error;
        bit           next_error;
        bit           has_next;
        own = tile_data(setup, piece.plane, row, col, salt, own_error);
        has_next = col < last_col;
        following = '0;
        next_error = 1'b0;
        if (has_next && piece.phase != 0) following = tile_data(setup, piece.plane, row, col + 1, salt, next_error);
        for (int r = 0; r < 4; r++) begin
          for (int s = 0; s < 8; s++) begin
            logic [15:0] value;
            if (s + piece.phase < 8) value = own[(r * 8 + s + piece.phase) * 16 +: 16];
            else if (has_next) value = following[(r * 8 + s + piece.phase - 8) * 16 +: 16];
            else value = 16'd0;
            data[(r * 8 + s) * 16 +: 16] = value;
          end
        end
        info[7:0] = 8'(u.tag);
        info[9:8] = 2'(piece.plane);
        info[21:10] = 12'(row);
        info[32:22] = 11'(col);
        info[35:33] = 3'(piece.phase);
        info[36] = piece.phase != 0 && !has_next;
        info[37] = stale || own_error || next_error;
        info[38] = row == piece.row0 + piece.rows - 1 && col == last_col;
        info[39] = row == piece.row0 && col == piece.col0;
        target.beats.push_back({info, data});
      end
    end
  endfunction

  function automatic int unit_salt(unit_t u);
    int number;
    number = epoch[u.slot];
    if (u.gen != (number & 1)) number++;
    return 2 * number;
  endfunction

  // Expected pieces of a unit, from the block's register state at the accept edge.
  function automatic void predict(unit_t u, bit stale, bit strict, int unit_number, int python_first,
                                  output piece_c made [$]);
    piece_desc_t list [$];
    made = {};
    make_pieces(u, dut_slots[u.slot], dut_ctu_log2(), dut_margin(), list);
    foreach (list[i]) begin
      piece_c piece;
      piece = new;
      piece.tag = u.tag;
      piece.plane = list[i].plane;
      piece.row0 = list[i].row0;
      piece.col0 = list[i].col0;
      piece.unit_number = unit_number;
      piece.slot = u.slot;
      piece.gen = u.gen;
      piece.stale = stale;
      piece.strict = strict;
      piece.python_first = -1;
      expect_beats(u, dut_slots[u.slot], list[i], unit_salt(u), stale, piece);
      made.push_back(piece);
    end
  endfunction

  function automatic bit same_piece(piece_c piece, logic [39:0] info);
    return piece.tag == int'(info[7:0]) && piece.plane == int'(info[9:8]) && piece.row0 == int'(info[21:10])
           && piece.col0 == int'(info[32:22]);
  endfunction

  function automatic void check_beat(logic [39:0] info, logic [511:0] data);
    logic [551:0] expected;
    beats_seen++;
    last_beat_cycle = cycle;
    if (info[38]) pieces_seen++;
    if (window_start >= 0 && cycle >= window_start && cycle < window_start + window_length) begin
      window_beats++;
      if (info[38]) window_pieces++;
    end
    if (latency_open[info[7:0]]) begin
      int latency;
      latency = int'(cycle - 1 - accept_edge[info[7:0]]);
      latency_open[info[7:0]] = 1'b0;
      if (latency_measure[info[7:0]] && latency > worst_latency) worst_latency = latency;
    end

    if (!current_open) begin
      int found;
      found = -1;
      foreach (pending[i]) begin
        if (found < 0 && same_piece(pending[i], info)) found = i;
      end
      if (found < 0) begin
        fail($sformatf("unexpected beat tag %0d plane %0d row %0d col %0d info %h", info[7:0], info[9:8],
                       info[21:10], info[32:22], info));
        return;
      end
      if (!info[39]) fail($sformatf("first beat of piece tag %0d row %0d col %0d lacks piece_first", info[7:0],
                                    info[21:10], info[32:22]));
      if (pending[found].strict && found != 0) begin
        fail($sformatf("piece tag %0d row %0d col %0d left before %0d older ready pieces", info[7:0],
                       info[21:10], info[32:22], found));
      end
      current = pending[found];
      current_open = 1'b1;
      pending.delete(found);
      current_beat = 0;
    end

    expected = current.beats[current_beat];
    if (current.alternate.size() > 0 && {info, data} == current.alternate[current_beat]) begin
      expected = current.alternate[current_beat];
    end
    if (current.stale) begin
      if (!info[37]) fail($sformatf("beat of a restart-released piece tag %0d without error", info[7:0]));
    end
    if (info != expected[551:512] || (!current.stale && data != expected[511:0])) begin
      string where;
      where = $sformatf("tag %0d plane %0d row %0d col %0d", expected[519:512], expected[521:520],
                        expected[533:522], expected[544:534]);
      if (info != expected[551:512]) fail($sformatf("ip_info %h, expected %h (%s)", info, expected[551:512], where));
      else fail($sformatf("ip_data differs (%s), first word %h expected %h", where, data[15:0], expected[15:0]));
    end
    if (current.python_first >= 0 && {info, data} != python_beats[current.python_first + current_beat]) begin
      fail($sformatf("beat %0d differs from the reference model's vector", current.python_first + current_beat));
    end
    current_beat++;
    if (current_beat == current.beats.size()) begin
      if (verbose) $display("%0d piece done tag %0d plane %0d row %0d col %0d beats %0d", cycle, current.tag, current.plane,
                            current.row0, current.col0, current_beat);
      current_open = 1'b0;
    end
  endfunction

  function automatic void flush_scoreboard();
    pending = {};
    current_open = 1'b0;
    for (int t = 0; t < 256; t++) latency_open[t] = 1'b0;
  endfunction

  // DESCRIPTOR DRIVER
  typedef struct {
    unit_t unit;
    bit    stale;
    bit    strict;
    bit    measure;
    bit    optional;                             // errors of error_optional may or may not reach it
    int    unit_number;
    int    python_first;
  } request_t;

  request_t pu_queue [$];
  request_t pu_current;
  bit       pu_active = 1'b0;
  bit       pu_hold = 1'b0;
  longint   pu_accepts = 0;
  longint   pu_last_accept = 0;
  int       next_tag = 0;
  int       python_pieces [$];                   // first python beat of each expected piece, vector run
  bit       pu_ready_low_seen = 1'b0;

  function automatic void accept(request_t request);
    piece_c made [$];
    pu_accepts++;
    pu_last_accept = cycle;
    accept_edge[request.unit.tag] = cycle;
    latency_open[request.unit.tag] = 1'b1;
    latency_measure[request.unit.tag] = request.measure;
    predict(request.unit, request.stale, request.strict, request.unit_number, request.python_first, made);
    if (request.optional) begin
      piece_c errored [$];
      int     saved [longint];
      saved = error_halves;
      foreach (error_optional[address]) error_halves[address] = error_optional[address];
      predict(request.unit, request.stale, request.strict, request.unit_number, request.python_first, errored);
      error_halves = saved;
      foreach (made[i]) made[i].alternate = errored[i].beats;
    end
    foreach (made[i]) begin
      lines_expected += made[i].beats.size();
      if (verbose) $display("%0d piece made tag %0d plane %0d row %0d col %0d beats %0d", cycle, made[i].tag,
                            made[i].plane, made[i].row0, made[i].col0, made[i].beats.size());
      if (request.python_first >= 0) begin
        if (python_pieces.size() == 0) begin
          fail($sformatf("unit %0d has more pieces than the reference model's vector", request.unit_number));
        end else begin
          made[i].python_first = python_pieces.pop_front();
        end
      end
      pending.push_back(made[i]);
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (pu_valid && pu_ready && pu_active) begin
        accept(pu_current);
        pu_active = 1'b0;
      end
      if (!clk_sync2) pu_active = 1'b0;
      #(SKEW);
      if (!pu_active && clk_sync2 && !pu_hold && pu_queue.size() > 0) begin
        pu_current = pu_queue.pop_front();
        pu_active = 1'b1;
      end
      if (pu_active) begin
        pu_valid = 1'b1;
        pu_data = pack_unit(pu_current.unit);
      end else if (port_garbage && !clk_sync2) begin
        pu_valid = reset_offer || 1'($urandom);
        pu_data = {$urandom, $urandom, $urandom, $urandom};
      end else begin
        pu_valid = 1'b0;
        pu_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Parser back-pressure seen: the port refused a waiting descriptor.
  always @(posedge clk) if (pu_valid && !pu_ready && clk_sync2 && pu_active) pu_ready_low_seen <= 1'b1;

  function automatic unit_t make_unit(int slot, int x, int y, int width, int height, int mv_x, int mv_y,
                                      int scale_x, int scale_y, int planes);
    unit_t u;
    u.x = x;
    u.y = y;
    u.width_m1 = width - 1;
    u.height_m1 = height - 1;
    u.mv_x = mv_x;
    u.mv_y = mv_y;
    u.slot = slot;
    u.gen = epoch[slot] & 1;
    u.scale_x = scale_x;
    u.scale_y = scale_y;
    u.planes = planes;
    u.tag = next_tag;
    next_tag = (next_tag + 1) & 255;
    return u;
  endfunction

  task automatic send(unit_t u, bit stale = 1'b0, bit strict = 1'b0, bit measure = 1'b0, bit optional = 1'b0);
    request_t request;
    request.unit = u;
    request.stale = stale;
    request.strict = strict;
    request.measure = measure;
    request.optional = optional;
    request.unit_number = -1;
    request.python_first = -1;
    pu_queue.push_back(request);
  endtask

  function automatic int unit_lines(unit_t u);
    piece_desc_t list [$];
    int total;
    total = 0;
    make_pieces(u, picture[u.slot], dut_ctu_log2(), dut_margin(), list);
    foreach (list[i]) total += list[i].rows * list[i].cols;
    return total;
  endfunction

  function automatic bit drained();
    return pu_queue.size() == 0 && !pu_active && pending.size() == 0 && !current_open;
  endfunction

  task automatic wait_drained(int timeout_cycles, string what);
    longint start;
    start = cycle;
    while (!drained()) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: %0d pieces still pending after %0d cycles (queue %0d)", what, pending.size(),
                       timeout_cycles, pu_queue.size()));
        flush_scoreboard();
        pu_queue = {};
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The pieces of a tag must not have left yet.
  function automatic bit tag_waiting(int tag);
    if (current_open && current.tag == tag) return 1'b0;
    foreach (pending[i]) if (pending[i].tag == tag) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int tag_pieces_pending(int tag);
    int count;
    count = 0;
    foreach (pending[i]) if (pending[i].tag == tag) count++;
    if (current_open && current.tag == tag) count++;
    return count;
  endfunction

  function automatic bit tag_queued(int tag);
    if (pu_active && pu_current.unit.tag == tag) return 1'b1;
    foreach (pu_queue[i]) if (pu_queue[i].unit.tag == tag) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_tag_done(int tag, int timeout_cycles, string what);
    longint start;
    start = cycle;
    while (tag_pieces_pending(tag) > 0 || tag_queued(tag)) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: unit tag %0d not finished after %0d cycles", what, tag, timeout_cycles));
        return;
      end
    end
  endtask

  // PROGRESS DRIVER
  typedef struct {
    int slot;
    int rows;
  } strobe_t;

  strobe_t prog_queue [$];
  bit      prog_active = 1'b0;
  strobe_t prog_current;
  longint  prog_last_edge = 0;

  // RELEASED LINES
  // Lines of the pieces that a restart releases, with the cycle of the release. A read that the
  // block took before the release can still wait in its address pipeline, so a read counts as
  // late only from RELEASE_GRACE cycles on. A count for the slot's new picture ends the watch,
  // because its own pieces may then read the same addresses.
  typedef struct {
    int     slot;
    longint cycle;
  } release_t;

  localparam int RELEASE_GRACE = 40;
  release_t released_lines [longint];

  function automatic void watch_piece_lines(piece_c piece);
    release_t entry;
    entry.slot = piece.slot;
    entry.cycle = cycle;
    foreach (piece.beats[b]) begin
      logic [39:0] info;
      logic [39:0] address;
      info = piece.beats[b][551:512];
      address = line_address(dut_slots[piece.slot], int'(info[9:8]), int'(info[21:10]), int'(info[32:22]));
      released_lines[longint'(address)] = entry;
    end
  endfunction

  function automatic void note_release(int slot, int generation);
    foreach (pending[i]) if (pending[i].slot == slot && pending[i].gen == generation) watch_piece_lines(pending[i]);
    if (current_open && current.slot == slot && current.gen == generation) watch_piece_lines(current);
  endfunction

  function automatic void forget_release(int slot);
    longint addresses [$];
    foreach (released_lines[address]) if (released_lines[address].slot == slot) addresses.push_back(address);
    foreach (addresses[i]) released_lines.delete(addresses[i]);
  endfunction

  function automatic void producer_event(int slot, int rows);
    producer_rows[slot] = rows;
    if (rows == 0) begin
      epoch[slot]++;
      final_rows[slot] = 0;
    end else if (rows > final_rows[slot]) begin
      final_rows[slot] = rows;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (prog_active) begin
        if (clk_sync2) begin
          if (prog_current.rows == 0) note_release(prog_current.slot, dut_gen[prog_current.slot]);
          else forget_release(prog_current.slot);
          dut_rows[prog_current.slot] = prog_current.rows;
          if (prog_current.rows == 0) dut_gen[prog_current.slot] ^= 1;
          dut_updated[prog_current.slot] = 1'b1;
        end
        producer_event(prog_current.slot, prog_current.rows);
        prog_last_edge = cycle;
        prog_active = 1'b0;
      end
      #(SKEW);
      if (prog_queue.size() > 0) begin
        prog_current = prog_queue.pop_front();
        prog_active = 1'b1;
        prog_valid = 1'b1;
        prog_slot = 4'(prog_current.slot);
        prog_rows = 9'(prog_current.rows);
      end else if (port_garbage && !clk_sync2) begin
        prog_valid = 1'($urandom);
        prog_slot = 4'($urandom);
        prog_rows = 9'($urandom);
      end else begin
        prog_valid = 1'b0;
        prog_slot = 4'($urandom);
        prog_rows = 9'($urandom);
      end
    end
  end

  task automatic progress(int slot, int rows);
    strobe_t strobe;
    strobe.slot = slot;
    strobe.rows = rows;
    prog_queue.push_back(strobe);
    while (prog_queue.size() > 0 || prog_active) @(posedge clk);
  endtask

  // INTERPOLATOR
  int     ip_ready_percent = 100;
  bit     ip_held = 1'b0;
  logic [551:0] ip_held_beat;

  initial begin
    forever begin
      @(posedge clk);
      #(SKEW);
      ip_ready = ($urandom % 100) < ip_ready_percent;
    end
  end

  always @(posedge clk) begin
    if (clk_resets > 0 && clk_sync2 && ip_held && (!ip_valid || {ip_info, ip_data} != ip_held_beat)) begin
      fail("ip_valid dropped or its beat changed before the transfer completed");
    end
    if (clk_resets > 0 && clk_sync2 && ip_valid && ip_ready) check_beat(ip_info, ip_data);
    ip_held <= ip_valid && !ip_ready && clk_sync2 && rst_n;
    ip_held_beat <= {ip_info, ip_data};
  end

  // READY INDEPENDENT OF VALID
  // Inputs change at SKEW after the edge, so a ready that moves between then and the
  // next edge follows an input combinationally.
  logic ready_after_edge [2];

  initial begin
    forever begin
      @(posedge clk);
      #(SKEW / 2.0);
      ready_after_edge[0] = pu_ready;
      ready_after_edge[1] = axi_rready;
      @(negedge clk);
      if (clk_resets > 0 && rst_n && pu_ready !== ready_after_edge[0]) fail("pu_ready changed within a cycle");
      if (clk_resets > 0 && rst_n && axi_rready !== ready_after_edge[1]) fail("axi_rready changed within a cycle");
    end
  end

  // RESET MONITORS
  always @(posedge clk) begin
    if (!clk_sync2) begin
      if (pu_ready !== 1'b0) fail("pu_ready high while the clk domain is in reset");
      if (ip_valid !== 1'b0) fail("ip_valid high while the clk domain is in reset");
      if (axi_arvalid !== 1'b0) fail("axi_arvalid high while the clk domain is in reset");
      if (axi_rready !== 1'b0) fail("axi_rready high while the clk domain is in reset");
      if (!reset_seen) begin
        // The synchronous reset acts at this edge: whatever was in flight is lost.
        reset_seen = 1'b1;
        clk_resets++;
        flush_scoreboard();
        released_lines.delete();
        for (int s = 0; s < 16; s++) begin
          dut_slots[s] = '{base: '{0, 0, 0}, luma_pitch: 0, chroma_pitch: 0, width_m1: 0, height_m1: 0};
          dut_rows[s] = 0;
          dut_gen[s] = 0;
          dut_updated[s] = 1'b0;
        end
        dut_config = 32'h82;
      end
    end else begin
      reset_seen = 1'b0;
    end
    clk_sync2 <= clk_sync1;
    clk_sync1 <= rst_n;
  end

  always @(posedge pclk) begin
    if (!pclk_sync2 && apb_pready !== 1'b0) fail("apb_pready high while the pclk half is in reset");
    pclk_sync2 <= pclk_sync1;
    pclk_sync1 <= presetn;
  end

  // STALL COUNTERS
  // The bench's count of each counter's events since rst_n, after every clk edge, as the
  // counter holds it while nothing writes it. Counter 0 is OUTPUT_STALLS and 1 is
  // DESCRIPTOR_STALLS. Each event is registered first, so it reaches the count one edge late.
  longint output_trace [$];
  longint descriptor_trace [$];
  longint pclk_edge_clk [$];                     // clk edges passed at each pclk edge
  bit     stall_registered [2];
  longint stall_count [2];
  longint last_reset_edge = -1;

  // A write leaves the counter at the trace less the trace just before the edge of the write.
  // That edge lies somewhere inside the APB crossing, so the bench keeps the lowest and
  // highest trace value that the write can have taken away.
  longint stall_base_low [2];
  longint stall_base_high [2];
  bit     stall_known [2];
  longint stall_read_low = 0;                    // bounds of the last read that was checked
  longint stall_read_high = 0;

  function automatic longint stall_trace(int counter, longint clk_edge);
    if (clk_edge < 0) return 0;
    return counter == 0 ? output_trace[clk_edge] : descriptor_trace[clk_edge];
  endfunction

  always @(posedge clk) begin
    if (!clk_sync2) begin
      for (int c = 0; c < 2; c++) begin
        stall_count[c] = 0;
        stall_registered[c] = 1'b0;
        stall_base_low[c] = 0;
        stall_base_high[c] = 0;
        stall_known[c] = 1'b1;
      end
      last_reset_edge = output_trace.size();
    end else begin
      for (int c = 0; c < 2; c++) stall_count[c] += longint'(stall_registered[c]);
      stall_registered[0] = ip_valid === 1'b1 && ip_ready === 1'b0;
      stall_registered[1] = pu_valid === 1'b1 && pu_ready === 1'b0;
    end
    output_trace.push_back(stall_count[0]);
    descriptor_trace.push_back(stall_count[1]);
  end

  always @(posedge pclk) pclk_edge_clk.push_back(output_trace.size());

  // AXI MEMORY
  typedef struct {
    bit          busy;
    logic [39:0] address;
    int          salt;
    int          error_mask;
    longint      ready_at;
    int          beat;
    longint      order;
  } read_t;

  read_t  reads [32];
  int     latency_min = 4;
  int     latency_max = 40;
  bit     reorder = 1'b1;
  bit     interleave = 1'b1;
  int     arready_percent = 80;
  int     rvalid_percent = 90;
  bit     r_hold = 1'b0;
  bit     ar_hold = 1'b0;                        // axi_arready held low
  bit     stray_beat = 1'b0;                     // drive one beat with the ID of the waiting AR
  bit     stray_presenting = 1'b0;
  int     stray_id = 0;
  int     inject_error [longint];                // line address to beats that will return an error
  int     reads_by_address [longint];
  longint reads_accepted = 0;
  int     error_reads = 0;
  int     outstanding = 0;
  int     outstanding_peak = 0;
  bit     r_presenting = 1'b0;
  int     r_id = 0;
  bit     memory_reset = 1'b1;
  bit [3:0] memory_reset_pipe = '0;
  bit     ar_waiting = 1'b0;
  logic [44:0] ar_waiting_request;

  function automatic bit line_final(int slot, int plane, int row);
    int need;
    need = need_rows(plane, row, picture[slot].height_m1, dut_margin(), dut_ctu_log2());
    return final_rows[slot] >= need;
  endfunction

  function automatic void accept_read(int id, logic [39:0] address);
    int slot;
    int plane;
    int tile;
    int pitch;
    int row;
    int col;
    int salt;
    read_t request;
    if (axi_arlen !== 8'd1 || axi_arsize !== 3'd5 || axi_arburst !== 2'd1) begin
      fail($sformatf("AR with len %0d size %0d burst %0d", axi_arlen, axi_arsize, axi_arburst));
    end
    if (address[5:0] != 0) fail($sformatf("AR address %h not line aligned", address));
    if (released_lines.exists(longint'(address))) begin
      longint since;
      since = cycle - released_lines[longint'(address)].cycle;
      if (since > RELEASE_GRACE) begin
        fail($sformatf("AR for line %h of a piece that a restart released %0d cycles earlier", address, since));
      end
    end
    if (reads[id].busy) fail($sformatf("AR with ID %0d already outstanding", id));
    salt = 0;
    if (address[39:32] != 0) begin
      slot = int'(address[39:32]) - 1;
      plane = int'(address[31:30]);
      if (slot > 15 || plane > 2 || picture[slot].luma_pitch == 0) begin
        fail($sformatf("AR address %h outside every slot's picture", address));
      end else begin
        pitch = plane == 0 ? picture[slot].luma_pitch : picture[slot].chroma_pitch;
        tile = int'(address[29:6]);
        row = tile / pitch;
        col = tile % pitch;
        if (col > ((plane == 0 ? picture[slot].width_m1 : picture[slot].width_m1 >> 1) >> 3)
            || row > ((plane == 0 ? picture[slot].height_m1 : picture[slot].height_m1 >> 1) >> 2)) begin
          fail($sformatf("AR for tile row %0d col %0d outside the picture of slot %0d", row, col, slot));
        end
        salt = 2 * epoch[slot];
        if (!line_final(slot, plane, row)) begin
          salt++;
          if (!allow_early[slot]) begin
            fail($sformatf("AR for slot %0d plane %0d tile row %0d before progress covers it (%0d rows)", slot,
                           plane, row, final_rows[slot]));
          end
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (reads[i].busy && reads[i].address == address && reads[i].salt >> 1 == salt >> 1) begin
        fail($sformatf("second read of line %h while ID %0d still fetches it", address, i));
      end
    end
    request.busy = 1'b1;
    request.address = address;
    request.salt = salt;
    request.error_mask = 0;
    if (inject_error.exists(longint'(address))) begin
      request.error_mask = inject_error[longint'(address)];
      inject_error.delete(longint'(address));
      error_reads++;
    end
    request.ready_at = cycle + latency_min + (latency_max > latency_min ? $urandom_range(latency_max - latency_min) : 0);
    request.beat = 0;
    request.order = reads_accepted;
    reads[id] = request;
    if (verbose) $display("%0d AR id %0d address %h", cycle, id, address);
    reads_accepted++;
    if (reads_by_address.exists(longint'(address))) reads_by_address[longint'(address)]++;
    else reads_by_address[longint'(address)] = 1;
    outstanding++;
    if (outstanding > outstanding_peak) outstanding_peak = outstanding;
    if (outstanding > 32) fail("more than 32 reads outstanding");
  endfunction

  function automatic logic [255:0] beat_data(read_t request, int beat);
    logic [255:0] data;
    for (int i = 0; i < 16; i++) begin
      data[16 * i +: 16] = memory_word(request.address + 40'(beat * 32 + 2 * i), request.salt);
    end
    if (request.error_mask[beat]) data = ~data;
    return data;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      memory_reset_pipe = {memory_reset_pipe[2:0], rst_n};
      if (!memory_reset) begin
        if (ar_waiting && (!axi_arvalid || {axi_arid, axi_araddr} !== ar_waiting_request) && clk_sync2) begin
          fail("axi_arvalid dropped or its request changed before the transfer completed");
        end
        ar_waiting = axi_arvalid && !axi_arready && clk_sync2;
        ar_waiting_request = {axi_arid, axi_araddr};
        if (axi_arvalid && axi_arready) accept_read(int'(axi_arid), axi_araddr);
        if (axi_rvalid && axi_rready && stray_presenting) begin
          if (verbose) $display("%0d stray R id %0d", cycle, stray_id);
          stray_presenting = 1'b0;
          stray_beat = 1'b0;
        end else if (axi_rvalid && axi_rready) begin
          read_t entry;
          entry = reads[r_id];
          if (verbose) $display("%0d R id %0d beat %0d", cycle, r_id, entry.beat);
          entry.beat = entry.beat + 1;
          if (entry.beat == 2) begin
            entry.busy = 1'b0;
            outstanding--;
          end
          reads[r_id] = entry;
          r_presenting = 1'b0;
        end
      end
      // The interconnect resets two edges after the block, so beats pending at the block's
      // reset edge are still offered there.
      if (memory_reset_pipe[3] == 1'b0) begin
        for (int i = 0; i < 32; i++) begin
          read_t entry;
          entry = reads[i];
          entry.busy = 1'b0;
          reads[i] = entry;
        end
        outstanding = 0;
        r_presenting = 1'b0;
        stray_presenting = 1'b0;
        ar_waiting = 1'b0;
        memory_reset = 1'b1;
      end else begin
        memory_reset = 1'b0;
      end
      #(SKEW);
      axi_arready = !memory_reset && !ar_hold && ($urandom % 100) < arready_percent;

      // Test hook: a beat ahead of its AR handshake, which the block must drop.
      if (stray_beat && !stray_presenting && !r_presenting && !memory_reset && axi_arvalid === 1'b1) begin
        stray_presenting = 1'b1;
        stray_id = int'(axi_arid);
      end

      if (!r_presenting && !stray_presenting && !memory_reset && !r_hold && ($urandom % 100) < rvalid_percent) begin
        int candidates [$];
        int mid_burst;
        candidates = {};
        mid_burst = -1;
        for (int i = 0; i < 32; i++) begin
          if (reads[i].busy && reads[i].ready_at <= cycle) begin
            candidates.push_back(i);
            if (reads[i].beat == 1) mid_burst = i;
          end
        end
        if (candidates.size() > 0) begin
          int pick;
          if (!interleave && mid_burst >= 0) begin
            pick = mid_burst;
          end else if (reorder) begin
            pick = candidates[$urandom_range(candidates.size() - 1)];
          end else begin
            pick = candidates[0];
            foreach (candidates[k]) if (reads[candidates[k]].order < reads[pick].order) pick = candidates[k];
          end
          r_id = pick;
          r_presenting = 1'b1;
        end
      end
      if (stray_presenting) begin
        axi_rvalid = 1'b1;
        axi_rid = 5'(stray_id);
        axi_rdata = {8{$urandom}};
        axi_rresp = 2'd0;
        axi_rlast = 1'b0;
      end else if (r_presenting) begin
        axi_rvalid = 1'b1;
        axi_rid = 5'(r_id);
        axi_rdata = beat_data(reads[r_id], reads[r_id].beat);
        axi_rresp = reads[r_id].error_mask[reads[r_id].beat] ? 2'd2 : 2'd0;
        axi_rlast = reads[r_id].beat == 1;
      end else begin
        axi_rvalid = 1'b0;
        axi_rid = 5'($urandom);
        axi_rdata = {8{$urandom}};
        axi_rresp = 2'($urandom);
        axi_rlast = 1'($urandom);
      end
    end
  end

  // APB DRIVER
  bit      apb_busy = 1'b0;
  realtime apb_setup_time = 0.0;

  typedef struct {
    longint first_edge;                          // next clk edge when apb_psel rose
    longint end_edge;                            // next clk edge when apb_pready was taken
    longint pclk_edge;                           // the pclk edge that samples apb_psel
  } access_window_t;

  access_window_t last_access;

  // Every read of a stall counter lies between the counts at the start and at the end of
  // its access. A write notes how far into the trace it can have cleared.
  function automatic void stall_access(bit write, int address, logic [31:0] rdata, bit slverr, bit aborted,
                                       access_window_t window);
    int     counter;
    longint low;
    longint high;
    if (address != 'h018 && address != 'h01C) return;
    counter = address == 'h018 ? 0 : 1;
    if (slverr || last_reset_edge >= window.first_edge) return;
    if (write) begin
      if (aborted) begin
        stall_known[counter] = 1'b0;
      end else begin
        stall_base_low[counter] = stall_trace(counter, window.first_edge - 1);
        stall_base_high[counter] = stall_trace(counter, window.end_edge - 2);
        stall_known[counter] = 1'b1;
      end
      return;
    end
    if (aborted || !stall_known[counter]) return;
    low = stall_trace(counter, window.first_edge - 1) - stall_base_high[counter];
    high = stall_trace(counter, window.end_edge - 1) - stall_base_low[counter];
    stall_read_low = low;
    stall_read_high = high;
    if (longint'(32'(longint'(rdata) - low)) > high - low) begin
      fail($sformatf("%s reads %0d, the ports give %0d to %0d", counter == 0 ? "OUTPUT_STALLS" : "DESCRIPTOR_STALLS",
                     rdata, low, high));
    end
  endfunction

  task automatic apb_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waited;
    access_window_t window;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    if (verbose) $display("%0.2f APB start write %0d address %h", $realtime, write, address);
    aborted = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    @(posedge pclk);
    while (!pclk_sync2 || !presetn) @(posedge pclk);
    #(SKEW);
    apb_psel = 1'b1;
    apb_setup_time = $realtime;
    window.first_edge = output_trace.size();
    window.pclk_edge = pclk_edge_clk.size();
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = 10'(address >> 2);
    apb_pwdata = wdata;
    @(posedge pclk);
    #(SKEW);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn || !pclk_sync2) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        if (verbose) $display("%0.2f APB done error %0d data %h", $realtime, apb_pslverr, apb_prdata);
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        aborted = 1'b1;
        break;
      end
    end
    window.end_edge = output_trace.size();
    stall_access(write, address, rdata, slverr, aborted, window);
    last_access = window;
    #(SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = {$urandom};
    apb_busy = 1'b0;
  endtask

  // The pclk half learns that the clk domain has left reset through its own
  // synchronizer, so an access that starts within a few pclk cycles of the end of
  // rst_n may still complete with an error. Software repeats such an access.
  realtime clk_reset_end = -1.0e9;

  always @(posedge clk) if (clk_sync1 && !clk_sync2) clk_reset_end <= $realtime;

  function automatic bit reset_end_window();
    return $realtime - clk_reset_end < 4 * PCLK_PERIOD;
  endfunction

  task automatic apb_access_settled(input bit write, input int address, input logic [31:0] wdata,
                                    output logic [31:0] rdata, output bit slverr, output bit aborted);
    bit early;
    forever begin
      early = reset_end_window();
      apb_access(write, address, wdata, rdata, slverr, aborted);
      if (!(slverr && early && rdata == 0)) break;
    end
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_access_settled(1'b1, address, value, rdata, slverr, aborted);
    if (aborted || slverr) fail($sformatf("write of %h to %h: error %0d aborted %0d", value, address, slverr, aborted));
    note_write(address, value);
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    bit slverr;
    bit aborted;
    apb_access_settled(1'b0, address, 32'd0, value, slverr, aborted);
    if (aborted || slverr) fail($sformatf("read of %h: error %0d aborted %0d", address, slverr, aborted));
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // Keeps the register view in step with a write that completed without error.
  function automatic void note_write(int address, logic [31:0] value);
    int slot;
    int index;
    if (address == 'h004) dut_config = value & 32'hF3;
    if (address >= 'h100 && address < 'h300) begin
      slot = (address - 'h100) / 32;
      index = ((address - 'h100) % 32) / 4;
      case (index)
        0: dut_slots[slot].base[0] = value[27:0];
        1: dut_slots[slot].base[1] = value[27:0];
        2: dut_slots[slot].base[2] = value[27:0];
        3: begin
          dut_slots[slot].luma_pitch = value[10:0];
          dut_slots[slot].chroma_pitch = value[26:16];
        end
        4: begin
          dut_slots[slot].width_m1 = value[12:0];
          dut_slots[slot].height_m1 = value[28:16];
        end
        5: if (!dut_updated[slot]) begin
          dut_rows[slot] = value[8:0];
          dut_gen[slot] = value[16];
        end
        default: ;
      endcase
    end
  endfunction

  function automatic logic [31:0] progress_word(int slot);
    return {dut_updated[slot], 14'd0, 1'(dut_gen[slot]), 7'd0, 9'(dut_rows[slot])};
  endfunction

  // SOFTWARE
  task automatic program_slot(int slot);
    slot_setup_t setup;
    setup = picture[slot];
    reg_write('h100 + 32 * slot, setup.base[0]);
    reg_write('h104 + 32 * slot, setup.base[1]);
    reg_write('h108 + 32 * slot, setup.base[2]);
    reg_write('h10C + 32 * slot, setup.luma_pitch | (setup.chroma_pitch << 16));
    reg_write('h110 + 32 * slot, setup.width_m1 | (setup.height_m1 << 16));
  endtask

  task automatic define_slot(int slot, int width, int height);
    picture[slot] = standard_slot(slot, width, height);
    live[slot] = 1'b1;
  endtask

  task automatic set_config(int value);
    config_value = value;
    reg_write('h004, value);
  endtask

  // Brings up the slots after rst_n: registers, then progress restored from the producer.
  task automatic restore_software();
    reg_write('h004, config_value);
    for (int s = 0; s < 16; s++) begin
      if (live[s]) begin
        program_slot(s);
        reg_write('h114 + 32 * s, producer_rows[s] | ((epoch[s] & 1) << 16));
        reg_expect('h114 + 32 * s, progress_word(s), "restored progress");
      end
    end
  endtask

  task automatic reset_both(real start_skew);
    #(start_skew);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(4 * PCLK_PERIOD);
    presetn = 1'b1;
    #(8 * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic reset_clk_domain(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  function automatic real rst_min();
    return 4 * PCLK_PERIOD + 8 * clk_period;
  endfunction

  function automatic real preset_min();
    return 4 * PCLK_PERIOD;
  endfunction

  task automatic wait_clk_out_of_reset();
    while (!clk_sync2 || !rst_n) @(posedge clk);
  endtask

  task automatic wait_pclk_out_of_reset();
    while (!pclk_sync2 || !presetn) @(posedge pclk);
  endtask

  // Power-up: both resets at their minimum length from the simulator's start state.
  task automatic bring_up();
    reset_both(0.37 + ($urandom % 100) * 0.01);
    wait_clk_out_of_reset();
    wait_pclk_out_of_reset();
    restore_software();
  endtask

  task automatic full_progress(int slot);
    progress(slot, 511);
  endtask

  // Beat-count check of the line counters: every looked-up line is a hit or a miss.
  task automatic check_line_counters(longint lines, string what);
    logic [31:0] hits;
    logic [31:0] misses;
    reg_read('h010, hits);
    reg_read('h014, misses);
    if (longint'(hits) + longint'(misses) != lines) begin
      fail($sformatf("%s: HIT_LINES %0d + MISS_LINES %0d, expected %0d looked-up lines", what, hits, misses, lines));
    end
  endtask

  task automatic clear_line_counters();
    reg_write('h010, 0);
    reg_write('h014, 0);
  endtask

  // STALL COUNTER READS
  // Reads both counters while neither stall condition moves, so that each read must equal
  // the bench's count.
  task automatic expect_stalls_still(string what);
    logic [31:0] value;
    int          addresses [2];
    addresses = '{'h018, 'h01C};
    wait_cycles(4);
    foreach (addresses[i]) begin
      stall_read_low = 0;
      stall_read_high = -1;
      reg_read(addresses[i], value);
      if (stall_read_high < stall_read_low) begin
        fail($sformatf("%s: read of %h not checked against the ports", what, addresses[i]));
      end else if (stall_read_low != stall_read_high) begin
        fail($sformatf("%s: register %h read while its count could move (%0d to %0d)", what, addresses[i],
                       stall_read_low, stall_read_high));
      end
    end
  endtask

  bit stall_polling = 1'b0;
  bit stall_poller_busy = 1'b0;

  task automatic start_stall_poller();
    stall_polling = 1'b1;
    stall_poller_busy = 1'b1;
    fork
      begin
        int          address;
        logic [31:0] value;
        address = 'h018;
        while (stall_polling) begin
          reg_read(address, value);
          address = address == 'h018 ? 'h01C : 'h018;
          repeat (12) @(posedge pclk);
        end
        stall_poller_busy = 1'b0;
      end
    join_none
  endtask

  task automatic stop_stall_poller();
    stall_polling = 1'b0;
    while (stall_poller_busy) @(posedge pclk);
  endtask

  // Copies of a unit behind a stopped interpolator: the output stalls at once, and the
  // descriptor port once the window is full.
  task automatic hold_stalls(unit_t cached, int count);
    ip_ready_percent = 0;
    for (int k = 0; k < count; k++) begin
      unit_t u;
      u = cached;
      u.tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      send(u);
    end
  endtask

  task automatic release_stalls(string what);
    ip_ready_percent = 100;
    wait_drained(8000, what);
    wait_cycles(4);
  endtask

  // WRITE IN A STALL CYCLE
  // An access acts a fixed number of clk edges after the first clk edge that follows its
  // pclk edge, so two accesses act as far apart as those first edges are. The offset counts
  // only where it stays the same for ten pclk edges, since the clocks' phase drifts.
  function automatic longint pclk_offset(longint first, longint second);
    longint offset;
    offset = pclk_edge_clk[second] - pclk_edge_clk[first];
    for (int j = 1; j < 10; j++) begin
      if (pclk_edge_clk[second + j] - pclk_edge_clk[first + j] != offset) return -1;
    end
    return offset;
  endfunction

  // The clk edge of an access, from the trace value that the counter held in the cycle
  // before it.
  function automatic longint access_edge(int counter, longint trace_value, access_window_t window);
    for (longint clk_edge = window.first_edge; clk_edge < window.end_edge; clk_edge++) begin
      if (stall_trace(counter, clk_edge - 1) == trace_value) return clk_edge;
    end
    return -1;
  endfunction

  function automatic bit stall_held(int counter, longint first_edge, longint last_edge);
    for (longint clk_edge = first_edge; clk_edge < last_edge; clk_edge++) begin
      if (stall_trace(counter, clk_edge + 1) != stall_trace(counter, clk_edge) + 1) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Waits for the pclk edge just after the clocks' phase wraps. The phase then stays put
  // for about sixty pclk cycles.
  task automatic wait_phase_wrap();
    longint step;
    repeat (2) @(posedge pclk);
    step = pclk_edge_clk[$] - pclk_edge_clk[$ - 1];
    for (int n = 0; n < 200; n++) begin
      @(posedge pclk);
      if (pclk_edge_clk[$] - pclk_edge_clk[$ - 1] != step) break;
    end
  endtask

  // With both stall conditions held, OUTPUT_STALLS is read and then written, and then
  // DESCRIPTOR_STALLS is written. Each result places its access on one clk edge, and the
  // three edges must lie as far apart as their pclk edges. A write that takes the count to 0
  // instead of the registered event shows one edge late.
  task automatic stall_write_trial(unit_t cached, output bit conclusive);
    access_window_t read_window;
    access_window_t output_window;
    access_window_t descriptor_window;
    access_window_t output_read;
    access_window_t descriptor_read;
    logic [31:0]    read_value;
    logic [31:0]    output_after;
    logic [31:0]    descriptor_after;
    longint         base;
    longint         read_edge;
    longint         output_edge;
    longint         descriptor_edge;
    longint         read_offset;
    longint         write_offset;
    longint         start;
    conclusive = 1'b0;

    // cleared while nothing stalls, so that the read below is exact
    reg_write('h018, 0);
    reg_write('h01C, 0);
    base = stall_base_low[0];
    if (stall_base_high[0] != base) fail("OUTPUT_STALLS cleared while a stall was counted");

    hold_stalls(cached, 12);
    start = cycle;
    while (!stall_held(0, output_trace.size() - 40, output_trace.size() - 1)
           || !stall_held(1, output_trace.size() - 40, output_trace.size() - 1)) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail("output and descriptor stalls never held together");
        release_stalls("units of a failed write trial");
        return;
      end
    end
    wait_phase_wrap();
    reg_read('h018, read_value);
    read_window = last_access;
    repeat (6) @(posedge pclk);
    reg_write('h018, 32'hFFFF_FFFF);
    output_window = last_access;
    repeat (6) @(posedge pclk);
    reg_write('h01C, 32'hFFFF_FFFF);
    descriptor_window = last_access;
    repeat (12) @(posedge pclk);
    if (!stall_held(0, read_window.first_edge - 2, output_window.end_edge)
        || !stall_held(1, descriptor_window.first_edge - 2, descriptor_window.end_edge)) begin
      fail("stall conditions moved during the write trial");
    end
    release_stalls("units held for the write trial");
    reg_read('h018, output_after);
    output_read = last_access;
    reg_read('h01C, descriptor_after);
    descriptor_read = last_access;

    read_offset = pclk_offset(read_window.pclk_edge, output_window.pclk_edge);
    write_offset = pclk_offset(output_window.pclk_edge, descriptor_window.pclk_edge);
    if (read_offset < 0 || write_offset < 0) return;
    conclusive = 1'b1;
    read_edge = access_edge(0, longint'(read_value) + base, read_window);
    output_edge = access_edge(0, stall_trace(0, output_read.first_edge - 1) - longint'(output_after), output_window);
    descriptor_edge = access_edge(1, stall_trace(1, descriptor_read.first_edge - 1) - longint'(descriptor_after),
                                  descriptor_window);
    if (verbose) $display("write trial: read at %0d, writes at %0d and %0d, pclk offsets %0d and %0d", read_edge,
                          output_edge, descriptor_edge, read_offset, write_offset);
    if (read_edge < 0 || output_edge < 0 || descriptor_edge < 0) begin
      fail("a stall counter access of the write trial lies outside its APB transfer");
      return;
    end
    if (descriptor_edge - output_edge != write_offset) begin
      fail($sformatf("writes of OUTPUT_STALLS and DESCRIPTOR_STALLS in stall cycles act %0d clk edges apart, %0d expected",
                     descriptor_edge - output_edge, write_offset));
    end
    if (output_edge - read_edge != read_offset) begin
      fail($sformatf("a read and a write of OUTPUT_STALLS in stall cycles act %0d clk edges apart, %0d expected",
                     output_edge - read_edge, read_offset));
    end

    // Both writes are now placed, so later reads are exact again.
    stall_base_low[0] = stall_trace(0, output_edge - 1);
    stall_base_high[0] = stall_base_low[0];
    stall_base_low[1] = stall_trace(1, descriptor_edge - 1);
    stall_base_high[1] = stall_base_low[1];
  endtask

  // WORKLOAD
  localparam int SCALE_2_1 = 32768;
  localparam int SCALE_1_1 = 16384;
  localparam int SCALE_1_2 = 8192;
  localparam int SCALE_1_8 = 2048;

  // Lines a cycle of an all-hit burst of units, from its first beat to its last.
  task automatic measure_hit_rate(unit_t units [$], string figure);
    longint start;
    longint first_beat;
    longint lines;
    longint rate;
    foreach (units[k]) send(units[k]);
    wait_drained(4000, "hit burst warm-up");
    lines = 0;
    foreach (units[k]) begin
      unit_t u;
      u = units[k];
      u.tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      lines += unit_lines(u);
      send(u, 1'b0, 1'b1);
    end
    start = beats_seen;
    while (beats_seen == start) @(posedge clk);
    first_beat = last_beat_cycle;
    wait_drained(4000, figure);
    rate = lines * 1000 / (last_beat_cycle - first_beat + 1);
    $display("FIGURE %s %0d", figure, rate);
    if (rate < 800) fail($sformatf("%s: all-hit burst at %0d lines per 1000 cycles", figure, rate));
  endtask

  // SUSTAINED MISS RATE
  // Memory latencies of the miss streams, in cycles. The last, four cycles a window entry, gives
  // the figure, which the sign-off goals hold to the specification's one piece every four cycles.
  // At every latency each stream must keep up the design's one piece every five cycles, four line
  // reads and one fill write of the banks, so that the run fails if the rate drops; the goal judges
  // the figure against the specification's rate.
  // The design's package is among the bench's own files, so the netlist runs read the depth too.
  localparam int WINDOW_ENTRIES = rfs_pkg::WINDOW_DEPTH;
  localparam int MISS_LATENCIES [3] = '{8, 2 * WINDOW_ENTRIES, 4 * WINDOW_ENTRIES};
  localparam int MISS_RATE_MIN = 200;            // pieces per 1000 cycles at every latency

  // Every unit covers four tile columns at 1:1 over two tile rows, so it makes two four-line
  // pieces, and the next unit of its stream lies one tile column to the right, so each piece
  // needs one line that no earlier piece read. Stream A interleaves a third more pieces than
  // the window holds, so each piece's other three lines were filled long before. Stream B is
  // one stream, whose older lines can still be in flight. At 24 entries the 16 units of a round
  // of stream A lie on distinct tile rows modulo 32, so no set ever has to hold a third line
  // that is pinned or still needed, and a line read twice shows a set conflict.
  task automatic measure_miss_stream(bit single, int latency, int layer, output int rate);
    int          streams;
    int          rounds;
    int          warm_pieces;
    int          lines;
    int          new_lines [longint];
    longint      reads_before;
    longint      output_before;
    longint      descriptor_before;
    longint      start;
    longint      first_piece;
    logic [31:0] hits;
    logic [31:0] misses;
    string       name;

    streams = single ? 1 : (4 * WINDOW_ENTRIES + 5) / 6;
    rounds = single ? 180 : 13;
    warm_pieces = single ? 64 : 8 * streams;
    name = $sformatf("miss stream %s at %0d cycles", single ? "B" : "A", latency);
    latency_min = latency;
    latency_max = latency;
    clear_line_counters();
    reads_before = reads_accepted;
    output_before = stall_count[0];
    descriptor_before = stall_count[1];
    lines = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < streams; k++) begin
        unit_t       u;
        piece_desc_t list [$];
        int          slot;
        int          tile_col;
        int          tile_row;
        slot = single ? 0 : k % 8;
        tile_col = single ? 8 + round : 8 + 16 * (k / 16) + round;
        tile_row = single ? 960 + 4 * layer : 32 * (2 + layer) + 2 * (k % 16);
        u = make_unit(slot, 3 + 8 * tile_col, 3 + 4 * tile_row, 25, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1);
        make_pieces(u, picture[u.slot], dut_ctu_log2(), dut_margin(), list);
        foreach (list[i]) begin
          for (int row = list[i].row0; row < list[i].row0 + list[i].rows; row++) begin
            for (int col = list[i].col0; col < list[i].col0 + list[i].cols; col++) begin
              new_lines[longint'(line_address(picture[u.slot], 0, row, col))] = 1;
              lines++;
            end
          end
        end
        send(u);
      end
    end

    start = cycle;
    first_piece = pieces_seen;
    while (pieces_seen < first_piece + warm_pieces && cycle - start < 20000) @(posedge clk);
    window_pieces = 0;
    window_length = 1000;
    window_start = cycle + 1;
    wait_drained(30000, name);
    if (cycle < window_start + window_length) fail($sformatf("%s ended inside its measuring window", name));
    rate = int'(window_pieces * 1000 / window_length);
    window_start = -1;

    reg_read('h010, hits);
    reg_read('h014, misses);
    $display("%s: %0d pieces per 1000 cycles; %0d reads for %0d new lines, HIT_LINES %0d, MISS_LINES %0d, %s %0d, %s %0d",
             name, rate, reads_accepted - reads_before, new_lines.size(), hits, misses, "output stalls",
             stall_count[0] - output_before, "descriptor stalls", stall_count[1] - descriptor_before);
    if (reads_accepted - reads_before != new_lines.size()) begin
      fail($sformatf("%s: %0d reads for %0d new lines", name, reads_accepted - reads_before, new_lines.size()));
    end
    if (longint'(hits) + longint'(misses) != lines) begin
      fail($sformatf("%s: %0d lines looked up, counters give %0d", name, lines, hits + misses));
    end
    if (!single && misses != new_lines.size()) fail($sformatf("%s: %0d misses for %0d new lines", name, misses, new_lines.size()));
  endtask

  task automatic measure_miss_rate();
    int lowest;
    int rate [2][3];

    // cold lines in slots 0 to 7, every count full
    progress(0, 0);
    progress(1, 0);
    full_progress(0);
    full_progress(1);
    for (int s = 2; s < 8; s++) begin
      define_slot(s, 1920, 1080);
      program_slot(s);
      full_progress(s);
    end
    ip_ready_percent = 100;
    arready_percent = 100;
    rvalid_percent = 100;
    reorder = 1'b0;
    interleave = 1'b0;

    foreach (MISS_LATENCIES[i]) begin
      measure_miss_stream(1'b0, MISS_LATENCIES[i], i, rate[0][i]);
      measure_miss_stream(1'b1, MISS_LATENCIES[i], i, rate[1][i]);
    end
    lowest = rate[0][2] < rate[1][2] ? rate[0][2] : rate[1][2];
    $display("FIGURE miss_pieces_per_kcycle %0d", lowest);
    for (int stream = 0; stream < 2; stream++) begin
      foreach (MISS_LATENCIES[i]) begin
        if (rate[stream][i] < MISS_RATE_MIN) begin
          fail($sformatf("miss stream %s at %0d cycles of latency: %0d pieces per 1000 cycles, fewer than %0d",
                         stream == 0 ? "A" : "B", MISS_LATENCIES[i], rate[stream][i], MISS_RATE_MIN));
        end
      end
    end
  endtask

  task automatic test_workload();
    unit_t units [$];
    unit_t quad [$];
    longint start;
    real    miss_start;

    define_slot(0, 7680, 4320);
    define_slot(1, 1920, 1080);
    bring_up();
    full_progress(0);
    full_progress(1);
    latency_min = 20;
    latency_max = 60;
    ip_ready_percent = 100;

    // All-hit four-line pieces: 25 x 1 units at 1:1 make two pieces of one tile row each.
    for (int k = 0; k < 8; k++) units.push_back(make_unit(1, 8 * 20 + 3, 8 * k + 3 + 40, 25, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
    foreach (units[k]) send(units[k]);
    wait_drained(4000, "hit stream warm-up");
    for (int n = 0; n < 320; n++) begin
      unit_t u;
      u = units[n % 8];
      u.tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      send(u, 1'b0, 1'b1);
    end
    start = beats_seen;
    while (beats_seen < start + 300) @(posedge clk);
    window_beats = 0;
    window_length = 1000;
    window_start = cycle + 1;
    wait_drained(6000, "hit stream");
    if (cycle < window_start + window_length) fail("hit stream ended inside the measuring window");
    $display("FIGURE hit_lines_per_kcycle %0d", window_beats);
    window_start = -1;

    // First-line latency of all-hit 16 x 16 units at 1:1 and at 2:1. Each unit is
    // fetched once just before it is measured, and every one chosen has at most two
    // lines in any set, so that the second pass hits throughout.
    units = {};
    for (int k = 0; k < 4; k++) begin
      units.push_back(make_unit(1, 300 + 40 * k + 3 * k, 200 + 24 * k + k, 16, 16, 5 * k - 7, 3 - 9 * k, SCALE_1_1, SCALE_1_1, 3));
      units.push_back(make_unit(0, 900 + 48 * k + k, 600 + 20 * k, 16, 16, 11 * k - 13, 7 * k, SCALE_2_1, SCALE_2_1, k == 0 ? 1 : 3));
      units.push_back(make_unit(0, 1500 + 40 * k, 900 + 20 * k, 16, 16, 0, 0, SCALE_2_1, SCALE_2_1, 1));
    end
    foreach (units[k]) begin
      unit_t u;
      send(units[k]);
      wait_drained(3000, "latency warm-up");
      u = units[k];
      u.tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      wait_cycles(20);
      send(u, 1'b0, 1'b1, 1'b1);
      wait_drained(3000, "latency units");
    end
    $display("FIGURE hit_latency_cycles %0d", worst_latency);

    // Z-order quad of 8 x 8 units, then a 16 x 16 unit at 2:1, each all hits and back to back.
    for (int k = 0; k < 4; k++) quad.push_back(make_unit(1, 600 + 8 * (k % 2), 400 + 8 * (k / 2), 8, 8, 0, 0, SCALE_1_1, SCALE_1_1, 3));
    measure_hit_rate(quad, "zquad_lines_per_kcycle");
    quad = {};
    quad.push_back(make_unit(0, 949, 620, 16, 16, -2, 7, SCALE_2_1, SCALE_2_1, 3));
    measure_hit_rate(quad, "unit21_lines_per_kcycle");

    // Miss-heavy phase with 128 cycles of memory latency.
    latency_min = 128;
    latency_max = 128;
    arready_percent = 100;
    rvalid_percent = 100;
    miss_start = $realtime;
    $display("FIGURE miss_start_ns %0d", longint'(miss_start));
    for (int n = 0; n < 40; n++) begin
      int scale;
      int size;
      scale = n % 4 == 0 ? SCALE_2_1 : n % 4 == 1 ? SCALE_1_1 : n % 4 == 2 ? SCALE_1_2 : SCALE_1_8;
      size = n % 4 == 0 ? 8 << (n % 2) : 8 << (n % 3);
      send(make_unit(0, 64 + 97 * n % 3000, 64 + 53 * n % 1800, size, size / (1 + n % 2), $urandom_range(4000) - 2000,
                     $urandom_range(4000) - 2000, scale, scale, 1 + n % 3));
    end
    wait_drained(60000, "miss-heavy phase");
    $display("FIGURE miss_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles %0d", cycle);
    expect_stalls_still("stall counts after the workload");
    if (outstanding_peak < 16) fail($sformatf("miss-heavy phase reached only %0d outstanding reads", outstanding_peak));

    measure_miss_rate();
  endtask

  // VECTORS
  logic [31:0]  vector_setup [0:127];
  logic [127:0] vector_units [0:255];
  logic [159:0] vector_pieces [0:1023];

  task automatic test_vectors();
    int unit_count;
    int piece_count;
    int beat_count;
    int piece_index;
    $readmemh("tests/cases/setup.hex", vector_setup);
    $readmemh("tests/cases/units.hex", vector_units);
    $readmemh("tests/cases/pieces.hex", vector_pieces);
    $readmemh("tests/cases/beats.hex", python_beats);
    if ($isunknown(vector_setup[3])) begin
      fail("vector files missing");
      return;
    end
    unit_count = vector_setup[1];
    piece_count = vector_setup[2];
    beat_count = vector_setup[3];
    config_value = vector_setup[0];
    for (int s = 0; s < 16; s++) begin
      if (vector_setup[4 + 6 * s] != 0) begin
        live[s] = 1'b1;
        picture[s].base[0] = vector_setup[5 + 6 * s];
        picture[s].base[1] = vector_setup[6 + 6 * s];
        picture[s].base[2] = vector_setup[7 + 6 * s];
        picture[s].luma_pitch = vector_setup[8 + 6 * s] & 32'h7FF;
        picture[s].chroma_pitch = (vector_setup[8 + 6 * s] >> 16) & 32'h7FF;
        picture[s].width_m1 = vector_setup[9 + 6 * s] & 32'h1FFF;
        picture[s].height_m1 = (vector_setup[9 + 6 * s] >> 16) & 32'h1FFF;
      end
    end

    // The scoreboard's rules against the reference model, before the block sees anything.
    piece_index = 0;
    for (int n = 0; n < unit_count; n++) begin
      unit_t u;
      piece_desc_t list [$];
      u = unpack_unit(vector_units[n]);
      make_pieces(u, picture[u.slot], ctu_log2_of(config_value & 3), (config_value >> 4) & 15, list);
      foreach (list[i]) begin
        logic [159:0] row;
        piece_c piece;
        row = vector_pieces[piece_index];
        if (row[15:0] != 16'(n) || row[31:16] != 16'(list[i].plane) || row[47:32] != 16'(list[i].row0)
            || row[63:48] != 16'(list[i].col0) || row[79:64] != 16'(list[i].rows) || row[95:80] != 16'(list[i].cols)
            || row[111:96] != 16'(list[i].phase) || row[127:112] != 16'(list[i].need_rows)) begin
          fail($sformatf("unit %0d piece %0d: scoreboard %p, reference model %h", n, i, list[i], row));
        end
        piece = new;
        piece.tag = u.tag;
        expect_beats(u, picture[u.slot], list[i], 0, 1'b0, piece);
        if (piece.beats.size() != int'(row[159:144])) fail($sformatf("unit %0d piece %0d beat count", n, i));
        foreach (piece.beats[b]) begin
          if (piece.beats[b] != python_beats[int'(row[143:128]) + b]) begin
            fail($sformatf("unit %0d piece %0d beat %0d: scoreboard and reference model differ", n, i, b));
          end
        end
        piece_index++;
      end
    end
    if (piece_index != piece_count) fail($sformatf("scoreboard made %0d pieces, reference model %0d", piece_index, piece_count));
    $display("vectors: %0d units, %0d pieces, %0d beats agree with the reference model", unit_count, piece_count, beat_count);

    bring_up();
    clear_line_counters();
    for (int s = 0; s < 16; s++) if (live[s]) full_progress(s);
    ip_ready_percent = 85;
    latency_min = 3;
    latency_max = 50;
    for (int p = 0; p < piece_count; p++) python_pieces.push_back(int'(vector_pieces[p][143:128]));
    for (int n = 0; n < unit_count; n++) begin
      request_t request;
      request.unit = unpack_unit(vector_units[n]);
      request.stale = 1'b0;
      request.strict = 1'b0;
      request.measure = 1'b0;
      request.optional = 1'b0;
      request.unit_number = n;
      request.python_first = 0;
      pu_queue.push_back(request);
    end
    wait_drained(40000, "vectors");
    if (verbose) $display("%0d drained: pending %0d current %0d queue %0d active %0d", cycle, pending.size(), current_open,
                          pu_queue.size(), pu_active);
    if (beats_seen != beat_count || lines_expected != beat_count) begin
      fail($sformatf("%0d beats seen and %0d expected, reference model has %0d", beats_seen, lines_expected, beat_count));
    end
    check_line_counters(beat_count, "vectors");
  endtask

  // Random traffic on live slots that are fully progressed.
  task automatic random_units(int count, int slot, int width, int height);
    for (int n = 0; n < count; n++) begin
      int scale;
      scale = n % 3 == 0 ? SCALE_2_1 : n % 3 == 1 ? SCALE_1_1 : SCALE_1_2;
      send(make_unit(slot, $urandom_range(width - 1), $urandom_range(height - 1), 4 << $urandom_range(2),
                     4 << $urandom_range(2), $urandom_range(2000) - 1000, $urandom_range(2000) - 1000, scale, scale,
                     1 + $urandom_range(2)));
    end
  endtask

  // RESET OF THE CLK DOMAIN
  task automatic first_cycle_access(string what, int address = 'h000);
    unit_t probe;
    bit early;
    logic [31:0] value;
    bit slverr;
    bit aborted;
    // Slot 15 keeps its reset registers, so the unit's footprint clamps to line 0 at address 0.
    probe = make_unit(15, 40, 40, 8, 8, 0, 0, SCALE_1_1, SCALE_1_1, 1);
    probe.gen = 0;
    send(probe);
    fork
      begin
        wait_clk_out_of_reset();
        wait_pclk_out_of_reset();
        early = reset_end_window();
        apb_access(1'b0, address, 0, value, slverr, aborted);
        if (aborted || (!slverr && address == 'h000 && value != 32'h5246_5301) || (slverr && (value != 0 || !early))) begin
          fail($sformatf("%s: first APB read of %h gave %h error %0d aborted %0d", what, address, value, slverr, aborted));
        end
      end
      begin
        longint start;
        wait_clk_out_of_reset();
        start = cycle;
        while (pu_accepts == 0 || pu_last_accept < start) begin
          @(posedge clk);
          if (cycle - start > 20) begin
            fail($sformatf("%s: descriptor from the first cycle after reset not accepted in 20 cycles", what));
            break;
          end
        end
      end
    join
    progress(15, 1);
    wait_tag_done(probe.tag, 2000, what);
  endtask

  task automatic test_reset_clk();
    define_slot(0, 7680, 4320);
    define_slot(1, 1920, 1080);
    define_slot(2, 1000, 600);
    bring_up();
    full_progress(0);
    progress(1, 9);
    full_progress(2);
    ip_ready_percent = 70;

    // rst_n alone in mid-traffic at its minimum length, then restore and resume
    for (int round = 0; round < 4; round++) begin
      random_units(30, round % 2 == 0 ? 0 : 2, 900, 500);
      random_units(10, 1, 900, 500);
      wait_cycles(150 + 97 * round);
      #(0.05 + 0.3 * round);
      port_garbage = 1'b1;
      reset_clk_domain(rst_min());
      pu_queue = {};
      first_cycle_access($sformatf("rst_n round %0d", round), round == 1 ? 'h018 : round == 2 ? 'h01C : 'h000);
      port_garbage = 1'b0;
      restore_software();
      progress(1, 10 + round);
      random_units(20, 0, 1800, 1000);
      random_units(5, 1, 900, 500);
      wait_drained(20000, "traffic after rst_n");
      expect_stalls_still($sformatf("stall counts after rst_n round %0d", round));
    end

    // Reset in a cycle with every handshake pending: AR refused, beats refused, window
    // full behind a slot without progress, an APB access in flight.
    for (int round = 0; round < 6; round++) begin
      logic [31:0] value;
      bit slverr;
      bit aborted;
      ip_ready_percent = 0;
      arready_percent = round % 2 == 0 ? 0 : 100;
      r_hold = 1'b1;
      progress(1, 1);
      random_units(6, 0, 1800, 1000);
      for (int n = 0; n < 24; n++) send(make_unit(1, 64 * n, 800, 16, 16, 0, 0, SCALE_1_1, SCALE_1_1, 3));
      wait_cycles(300);
      if (!pu_active) fail("descriptor port not waiting before the reset");
      if (round % 2 == 1) begin
        // release the held beats so that R transfers are pending at the fall
        r_hold = 1'b0;
        wait_cycles(3 + round);
      end
      fork
        apb_access(1'b0, 'h004, 0, value, slverr, aborted);
        begin
          @(posedge clk);
          #(clk_period * (0.05 + 0.15 * round));
          reset_clk_domain(rst_min());
        end
      join
      if (!aborted && !slverr && value !== dut_config) fail($sformatf("CONFIG read across rst_n gave %h", value));
      r_hold = 1'b0;
      ip_ready_percent = 100;
      arready_percent = 80;
      pu_queue = {};
      wait_clk_out_of_reset();
      restore_software();
      progress(1, 20);
      random_units(10, 0, 1800, 1000);
      wait_drained(20000, "traffic after reset with handshakes pending");
      expect_stalls_still("stall counts after a reset with handshakes pending");
    end

    // rst_n falling just before the edge of a descriptor handshake and of an APB write
    for (int round = 0; round < 8; round++) begin
      unit_t u;
      logic [31:0] value;
      bit slverr;
      bit aborted;
      u = make_unit(0, 100 + round, 100, 8, 8, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      send(u);
      @(posedge clk);
      while (!pu_active) @(posedge clk);
      #(clk_period - 0.02 - 0.01 * round);
      fork
        reset_clk_domain(rst_min());
        apb_access(1'b1, 'h004, 32'h31, value, slverr, aborted);
      join
      wait_clk_out_of_reset();
      wait_cycles(4);
      if (tag_waiting(u.tag)) fail("unit accepted at a reset edge still expected");
      reg_expect('h000, 32'h5246_5301, "ID after rst_n at a handshake edge");
      reg_expect('h004, 32'h82, "CONFIG after rst_n");
      restore_software();
      send(make_unit(0, 200, 200, 16, 16, 0, 0, SCALE_1_1, SCALE_1_1, 3));
      wait_drained(5000, "unit after rst_n at a handshake edge");
    end
  endtask

  // RESET OF THE PCLK HALF, AND BOTH
  task automatic test_reset_apb();
    logic [31:0] value;
    logic [31:0] count;
    bit slverr;
    bit aborted;
    define_slot(0, 7680, 4320);
    define_slot(3, 512, 256);
    bring_up();
    full_progress(0);
    full_progress(3);
    set_config(32'h61);

    // presetn alone in mid-traffic: the clk side carries on and keeps its registers
    ip_ready_percent = 85;
    for (int round = 0; round < 6; round++) begin
      random_units(25, round % 2 == 0 ? 0 : 3, 500, 250);
      fork
        begin
          for (int k = 0; k < 6; k++) begin
            apb_access(k % 2, 'h110 + 32 * 3, picture[3].width_m1 | (picture[3].height_m1 << 16), value, slverr, aborted);
            if (!aborted && (slverr || (k % 2 == 0 && value != (picture[3].width_m1 | (picture[3].height_m1 << 16))))) begin
              fail($sformatf("SLOT_SIZE access around presetn gave %h error %0d", value, slverr));
            end
          end
        end
        begin
          @(posedge pclk);
          #(PCLK_PERIOD * (0.1 + 0.13 * round) + 25.0 * round);
          presetn = 1'b0;
          #(preset_min());
          presetn = 1'b1;
          // first access in the first pclk cycle after the reset ends
          wait_pclk_out_of_reset();
          if (round % 3 == 0) reg_expect('h004, 32'h61, "first access after presetn");
          else reg_read(round % 3 == 1 ? 'h018 : 'h01C, count);
        end
      join
      wait_drained(20000, "traffic across presetn");
      expect_stalls_still($sformatf("stall counts kept across presetn round %0d", round));
      reg_expect('h004, 32'h61, "CONFIG after presetn");
      reg_expect('h100, picture[0].base[0], "SLOT_Y_BASE after presetn");
      reg_expect('h114, progress_word(0), "SLOT_PROGRESS after presetn");
    end
    ip_ready_percent = 100;

    // presetn falling just before a pclk edge of an APB write
    for (int round = 0; round < 12; round++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = picture[3].base[1];
      new_value = 32'h0AB_CDE0 + round;
      fork
        apb_access(1'b1, 'h104 + 32 * 3, new_value, value, slverr, aborted);
        begin
          @(posedge pclk);
          repeat (round / 2) @(posedge pclk);
          #(PCLK_PERIOD - 0.02 - 0.3 * (round % 2));
          presetn = 1'b0;
          #(preset_min());
          presetn = 1'b1;
        end
      join
      wait_pclk_out_of_reset();
      reg_read('h104 + 32 * 3, value);
      if (value != old_value && value != new_value) fail($sformatf("SLOT_CB_BASE cut by presetn reads %h", value));
      reg_expect('h004, 32'h61, "CONFIG beside a write cut by presetn");
      reg_expect('h108 + 32 * 3, picture[3].base[2], "SLOT_CR_BASE beside a write cut by presetn");
      reg_write('h104 + 32 * 3, old_value);
    end

    // presetn falling just before the clk edge of a descriptor handshake
    for (int round = 0; round < 4; round++) begin
      unit_t u;
      u = make_unit(0, 300 + 8 * round, 300, 16, 16, 0, 0, SCALE_1_1, SCALE_1_1, 3);
      send(u);
      @(posedge clk);
      while (!pu_active) @(posedge clk);
      #(clk_period - 0.02);
      presetn = 1'b0;
      #(preset_min());
      presetn = 1'b1;
      wait_drained(5000, "unit across presetn");
    end

    // both resets together at their minimum lengths, then the first accesses
    for (int round = 0; round < 4; round++) begin
      random_units(15, 0, 1800, 1000);
      wait_cycles(100 + 31 * round);
      port_garbage = 1'b1;
      fork
        begin
          rst_n = 1'b0;
          presetn = 1'b0;
          #(preset_min());
          presetn = 1'b1;
        end
        begin
          #(rst_min());
          rst_n = 1'b1;
        end
      join
      pu_queue = {};
      first_cycle_access($sformatf("both resets round %0d", round), round == 1 ? 'h01C : round == 2 ? 'h018 : 'h000);
      port_garbage = 1'b0;
      restore_software();
      random_units(10, 0, 1800, 1000);
      wait_drained(20000, "traffic after both resets");
      expect_stalls_still($sformatf("stall counts after both resets round %0d", round));
    end
  endtask

  // RESETS IN EVERY CYCLE OF AN APB TRANSFER
  task automatic test_reset_sweep();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    longint start;
    longint length;
    realtime fall_time;
    realtime write_setup;
    define_slot(0, 1920, 1080);
    bring_up();
    full_progress(0);

    // length of one write in clk cycles
    start = cycle;
    reg_write('h004, 32'h71);
    length = cycle - start + 4;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < length; offset++) begin
        logic [31:0] old_config;
        logic [31:0] written;
        old_config = dut_config;
        written = offset % 2 == 0 ? 32'h50 : 32'h31;
        fork
          apb_access(1'b1, 'h004, written, value, slverr, aborted);
          begin
            @(posedge clk);
            repeat (offset) @(posedge clk);
            #(clk_period * 0.45);
            fall_time = $realtime;
            if (kind != 1) rst_n = 1'b0;
            if (kind != 0) presetn = 1'b0;
            #(preset_min());
            presetn = 1'b1;
            if (kind != 1) begin
              #(rst_min() - preset_min());
              rst_n = 1'b1;
            end
          end
        join
        write_setup = apb_setup_time;
        if (verbose) $display("%0.2f sweep kind %0d offset %0d: error %0d aborted %0d", $realtime, kind, offset, slverr, aborted);
        if (kind == 1 && !aborted && !slverr) dut_config = written;
        wait_clk_out_of_reset();
        wait_pclk_out_of_reset();
        reg_read('h004, value);
        if (kind == 1) begin
          if (value != old_config && value != written) fail($sformatf("presetn at cycle %0d of a write: CONFIG %h", offset, value));
          dut_config = value;
        end else if (write_setup > clk_reset_end && clk_reset_end > fall_time && !slverr && !aborted) begin
          // The master, reset by presetn too, started its write only after both resets.
          if (value != written) fail($sformatf("write after both resets at cycle %0d: CONFIG %h", offset, value));
          dut_config = value;
        end else if (value != 32'h82) begin
          fail($sformatf("rst_n at cycle %0d of a write: CONFIG %h, expected the reset value", offset, value));
        end
        reg_expect('h000, 32'h5246_5301, "ID after a reset inside a transfer");
      end
    end

    // An access while the clk domain is in reset completes with an error, reads 0 and writes nothing.
    for (int round = 0; round < 4; round++) begin
      fork
        reset_clk_domain(rst_min() + 60.0);
        begin
          #(4 * PCLK_PERIOD);
          apb_access(round % 2, round < 2 ? 'h000 : 'h004, 32'h33, value, slverr, aborted);
          if (!slverr || (round % 2 == 0 && value != 0)) fail($sformatf("access in clk reset: error %0d data %h", slverr, value));
        end
      join
      wait_clk_out_of_reset();
      reg_expect('h004, 32'h82, "CONFIG after a write during clk reset");
    end

    config_value = 32'h82;
    restore_software();
    random_units(20, 0, 1800, 1000);
    wait_drained(20000, "traffic after the sweep");
  endtask

  // PIPELINE HAZARDS
  task automatic test_hazards();
    define_slot(0, 7680, 4320);
    define_slot(1, 1920, 1080);
    define_slot(3, 512, 256);
    define_slot(4, 3840, 2160);
    define_slot(2, 1920, 1080);
    bring_up();
    full_progress(0);
    ip_ready_percent = 100;
    latency_min = 8;
    latency_max = 8;
    reorder = 1'b0;

    // An errored fill in each cycle around a second unit's lookup of the line. The first
    // unit is one line on the bottom tile row, in bank 3, and the second unit's second
    // piece ends on that line, in its first column (shape 0) or its second (shape 1).
    // One-line pieces of slot 2 wait in the lowest entries, so the second piece always
    // takes entry 18 or 17, and a restart of slot 0 empties the set after each round, so
    // the line always takes way 0. The second unit either waits for the fill and gets its
    // data with the error, or looks up after it and fetches again, but it must finish
    // either way.
    for (int round = 0; round < 44; round++) begin
      int shape;
      int offset;
      unit_t first;
      unit_t second;
      unit_t fillers [$];
      logic [39:0] address;
      longint reads_before;
      int column;
      shape = round / 22;
      offset = round % 22 - 4;
      column = 403 + 4 * round;
      progress(2, 1);
      for (int k = 0; k < 16 - shape; k++) begin
        fillers.push_back(make_unit(2, 3 + 8 * (k + k / 3), 1079, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
        send(fillers[k]);
      end
      first = make_unit(0, 3 + 8 * column, 4319, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      if (shape == 0) second = make_unit(0, 3 + 8 * column, 4303, 1, 13, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      else second = make_unit(0, 3 + 8 * (column - 1), 4307, 9, 9, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      address = line_address(picture[0], 0, 1079, column);
      inject_error[longint'(address)] = 2;
      error_halves[longint'(address)] = 2;
      reads_before = reads_accepted;
      r_hold = 1'b1;
      send(first);
      while (reads_accepted == reads_before || pu_active || pu_queue.size() > 0) @(posedge clk);
      wait_cycles(10);
      error_halves.delete(longint'(address));
      error_optional[longint'(address)] = 2;
      if (offset < 0) begin
        r_hold = 1'b0;
        wait_cycles(-offset);
        send(second, 1'b0, 1'b0, 1'b0, 1'b1);
      end else begin
        send(second, 1'b0, 1'b0, 1'b0, 1'b1);
        wait_cycles(offset);
        r_hold = 1'b0;
      end
      wait_tag_done(second.tag, 3000, $sformatf("errored fill %0d cycles from a second unit's descriptor", offset));
      foreach (fillers[k]) if (!tag_waiting(fillers[k].tag)) fail("piece of slot 2 left before progress");
      error_optional.delete(longint'(address));
      full_progress(2);
      wait_drained(3000, "pieces of slot 2");
      progress(0, 0);
      full_progress(0);
    end

    // Two units sharing lines, the fill landing in each cycle around the second's lookup.
    for (int delay = 0; delay < 16; delay++) begin
      unit_t first;
      unit_t second;
      longint reads_before;
      first = make_unit(0, 40 * delay + 16, 400, 8, 8, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      second = first;
      second.tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      reads_before = reads_accepted;
      r_hold = 1'b1;
      send(first);
      while (reads_accepted < reads_before + unit_lines(first)) @(posedge clk);
      wait_cycles(10);
      send(second);
      while (pu_active || pu_queue.size() > 0) @(posedge clk);
      wait_cycles(delay);
      r_hold = 1'b0;
      wait_drained(3000, $sformatf("shared lines, fill %0d cycles after accept", delay));
      if (reads_accepted != reads_before + unit_lines(first)) fail("shared lines read twice");
    end

    // The last progress update in each cycle around a unit's insert, all lines cached.
    for (int delay = 0; delay < 16; delay++) begin
      unit_t u;
      int need;
      piece_desc_t list [$];
      u = make_unit(0, 64 * delay + 8, 200 + 64 * delay, 8, 8, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      send(u);
      wait_drained(3000, "warm-up for the progress race");
      make_pieces(u, picture[0], dut_ctu_log2(), dut_margin(), list);
      need = 0;
      foreach (list[i]) if (list[i].need_rows > need) need = list[i].need_rows;
      progress(0, need - 1);
      u.tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      send(u);
      while (pu_active || pu_queue.size() > 0) @(posedge clk);
      wait_cycles(delay);
      progress(0, need);
      wait_drained(2000, $sformatf("last progress update %0d cycles after accept", delay));
      full_progress(0);
    end

    // Height a multiple of the CTU size, units along the bottom.
    set_config(32'h80);
    progress(3, 7);
    for (int k = 0; k < 4; k++) send(make_unit(3, 120 * k + 3, 244, 16, 12, 0, 40, SCALE_1_1, SCALE_1_1, 3));
    wait_cycles(400);
    if (!tag_waiting((next_tag + 255) & 255)) fail("bottom unit left before the last CTU row");
    progress(3, 8);
    wait_drained(5000, "units along the bottom of a picture");

    // 128-row CTUs, margin 4: chroma tile row 15 (rows 60 to 63) needs two CTU rows.
    set_config(32'h42);
    progress(1, 1);
    begin
      unit_t early;
      unit_t later;
      early = make_unit(1, 64, 115, 8, 8, 0, 0, SCALE_1_1, SCALE_1_1, 2);
      send(early);
      wait_cycles(600);
      // first piece (tile row 14 of Cb) is ready, the rest waits
      if (tag_pieces_pending(early.tag) == 0) fail("chroma piece with rows 60 to 63 released by one CTU row");
      progress(1, 2);
      wait_drained(3000, "chroma piece after the second CTU row");
      later = make_unit(1, 72, 119, 8, 4, 0, 0, SCALE_1_1, SCALE_1_1, 2);
      send(later);
      wait_drained(3000, "later chroma piece on row 63");
    end

    // 128-row CTUs written as code 3
    set_config(32'h43);
    progress(1, 3);
    send(make_unit(1, 500, 370, 16, 16, 0, 0, SCALE_1_1, SCALE_1_1, 3));
    wait_cycles(400);
    if (!tag_waiting((next_tag + 255) & 255)) fail("CTU_SIZE 3 did not count as 128 rows");
    progress(1, 4);
    wait_drained(3000, "CTU_SIZE 3 unit");

    // Pieces waiting with 32 or more missing lines do not block a finished picture's miss.
    set_config(32'h82);
    progress(4, 1);
    begin
      unit_t blocked [$];
      unit_t finished;
      longint start;
      for (int k = 0; k < 3; k++) begin
        blocked.push_back(make_unit(4, 200 + 40 * k, 700, 24, 16, 0, 0, SCALE_1_1, SCALE_1_1, 1));
        send(blocked[k]);
      end
      // each set of the two chroma lines holds one waiting line, so one way is free
      finished = make_unit(0, 3019, 2027, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 2);
      send(finished);
      start = cycle;
      wait_tag_done(finished.tag, 1500, "miss of a finished picture behind waiting pieces");
      foreach (blocked[k]) if (!tag_waiting(blocked[k].tag)) fail("waiting piece released without progress");
      progress(4, 9);
      wait_drained(6000, "waiting pieces after progress");
    end
  endtask

  // AXI ERRORS AND ORDERING
  task automatic test_errors();
    logic [31:0] value;
    define_slot(0, 7680, 4320);
    define_slot(1, 1920, 1080);
    bring_up();
    full_progress(0);
    full_progress(1);

    // an error response, then a second unit on the same line
    for (int round = 0; round < 3; round++) begin
      unit_t u;
      unit_t again;
      logic [39:0] address;
      int col_first;
      int col_last;
      int row_first;
      int row_last;
      int phase;
      u = make_unit(1, 200 + 64 * round, 300, 16, 16, 3 * round, 0, SCALE_1_1, SCALE_1_1, 1);
      plane_tiles(u, picture[1], 0, col_first, col_last, row_first, row_last, phase);
      address = line_address(picture[1], 0, row_first + 2, col_first + 1);
      inject_error[longint'(address)] = round + 1;
      error_halves[longint'(address)] = round + 1;
      send(u);
      wait_drained(3000, "unit with an error response");
      error_halves.delete(longint'(address));
      again = u;
      again.tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      send(again);
      wait_drained(3000, "second unit on an errored line");
      if (reads_by_address[longint'(address)] != 2) fail("errored line was not fetched again");
      reg_expect('h00C, round + 1, "AXI_ERRORS");
      reg_expect('h008, 32'h1, "STATUS.AXI_ERROR");
    end
    reg_write('h008, 32'h1);
    reg_expect('h008, 32'h0, "STATUS after W1C");
    reg_write('h00C, 0);
    reg_expect('h00C, 32'h0, "AXI_ERRORS after a clearing write");

    // two units waiting for one errored line both get the error
    begin
      unit_t a;
      unit_t b;
      logic [39:0] address;
      int col_first;
      int col_last;
      int row_first;
      int row_last;
      int phase;
      r_hold = 1'b1;
      a = make_unit(1, 900, 500, 8, 8, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      b = make_unit(1, 904, 502, 8, 8, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      plane_tiles(a, picture[1], 0, col_first, col_last, row_first, row_last, phase);
      address = line_address(picture[1], 0, row_first + 1, col_first);
      inject_error[longint'(address)] = 3;
      error_halves[longint'(address)] = 3;
      send(a);
      send(b);
      while (pu_active || pu_queue.size() > 0) @(posedge clk);
      wait_cycles(30);
      error_halves.delete(longint'(address));
      r_hold = 1'b0;
      wait_drained(3000, "two units on one errored line");
      reg_expect('h00C, 1, "AXI_ERRORS, one read for two units");
    end

    stray_beat_before_ar();

    // interleaved and reordered data under random back-pressure
    reorder = 1'b1;
    interleave = 1'b1;
    latency_min = 1;
    latency_max = 120;
    rvalid_percent = 60;
    arready_percent = 50;
    ip_ready_percent = 60;
    random_units(60, 0, 3000, 2000);
    wait_drained(40000, "reordered traffic");

    // in order, no interleaving
    reorder = 1'b0;
    interleave = 1'b0;
    random_units(20, 1, 900, 500);
    wait_drained(20000, "in-order traffic");
  endtask

  // A beat with the ID of an AR that still waits for axi_arready has no read outstanding, so it
  // must be dropped, and the line is then filled from its own two beats.
  task automatic stray_beat_before_ar();
    unit_t  u;
    longint start;
    longint reads_before;

    // one line, on the bottom tile row of slot 1
    u = make_unit(1, 3 + 8 * 150, 1079, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1);
    if (unit_lines(u) != 1) fail("stray beat unit is not one line");
    reads_before = reads_accepted;
    ar_hold = 1'b1;
    send(u);
    start = cycle;
    while (axi_arvalid !== 1'b1 && cycle - start < 200) @(posedge clk);
    if (axi_arvalid !== 1'b1) fail("no AR for the stray beat unit");

    stray_beat = 1'b1;
    start = cycle;
    while (stray_beat && cycle - start < 200) @(posedge clk);
    if (stray_beat) fail("stray beat never taken");
    stray_beat = 1'b0;
    wait_cycles(6);
    if (reads_accepted != reads_before || axi_arvalid !== 1'b1) fail("AR taken or dropped while axi_arready was low");

    ar_hold = 1'b0;
    wait_tag_done(u.tag, 2000, "unit after a stray read beat");
    if (reads_accepted != reads_before + 1) fail($sformatf("stray beat unit made %0d reads", reads_accepted - reads_before));
  endtask

  // FULL TABLES
  task automatic test_tables();
    define_slot(0, 7680, 4320);
    define_slot(1, 1920, 1080);
    define_slot(2, 1920, 1080);
    bring_up();
    full_progress(0);
    full_progress(1);
    ip_ready_percent = 100;

    // Full window: cached pieces held back by lowered progress, released together.
    begin
      unit_t units [$];
      for (int k = 0; k < 32; k++) units.push_back(make_unit(1, 16 * k + 3, 403, 9, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
      foreach (units[k]) send(units[k]);
      wait_drained(8000, "window warm-up");
      progress(1, 2);
      pu_ready_low_seen = 1'b0;
      foreach (units[k]) begin
        unit_t u;
        u = units[k];
        u.tag = next_tag;
        next_tag = (next_tag + 1) & 255;
        send(u, 1'b0, 1'b1);
      end
      wait_cycles(500);
      if (!pu_ready_low_seen) fail("descriptor port never pushed back with the window full");

      // An update that still falls short, or one of another slot, must leave every entry
      // waiting.
      begin
        longint beats_before;
        beats_before = beats_seen;
        progress(1, 3);
        progress(0, 511);
        wait_cycles(200);
        if (beats_seen != beats_before) fail("piece left on a progress update that does not cover it");
      end
      progress(1, 9);
      wait_drained(8000, "full window");
    end

    // Full miss table: long memory latency and many distinct misses.
    latency_min = 300;
    latency_max = 340;
    arready_percent = 100;
    for (int k = 0; k < 12; k++) send(make_unit(0, 500 + 64 * k, 1000, 32, 16, 0, 0, SCALE_1_1, SCALE_1_1, 1));
    wait_drained(20000, "full miss table");
    if (outstanding_peak < 32) fail($sformatf("miss table never full: %0d reads outstanding at most", outstanding_peak));
    latency_min = 4;
    latency_max = 40;

    // Pinned sets: lines (r, c) and (r, c + 32) of a waiting slot fill both ways of their
    // sets; a finished slot's unit on (r, c) must wait for a way, then proceed.
    progress(2, 1);
    begin
      unit_t holder_a;
      unit_t holder_b;
      unit_t third;
      holder_a = make_unit(2, 3 + 8 * 40, 603, 9, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      holder_b = make_unit(2, 3 + 8 * 72, 603, 9, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      third = make_unit(1, 3 + 8 * 40, 603, 9, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      send(holder_a);
      send(holder_b);
      send(third);
      send(make_unit(1, 3 + 8 * 104, 603, 9, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
      wait_cycles(800);
      if (!tag_waiting(holder_a.tag) || !tag_waiting(holder_b.tag)) fail("pieces left without progress");
      progress(2, 9);
      wait_drained(5000, "pinned sets");
    end
    random_units(30, 0, 3000, 2000);
    wait_drained(20000, "traffic after the tables");
  endtask

  // SLOT RESTARTS
  task automatic test_restart();
    define_slot(0, 7680, 4320);
    define_slot(5, 1920, 1080);
    define_slot(6, 1920, 1080);
    define_slot(8, 1920, 1080);
    define_slot(9, 2048, 2048);
    define_slot(10, 2048, 2048);
    bring_up();
    full_progress(0);
    full_progress(5);
    ip_ready_percent = 90;

    // A restart releases pending pieces of the old picture as stale. The units make
    // fewer pieces than the smallest window and no more than two lines of a set, so
    // that all of them are in the window when the restart arrives.
    progress(6, 1);
    begin
      unit_t waiting [$];
      for (int k = 0; k < 3; k++) begin
        waiting.push_back(make_unit(6, 100 + 64 * k, 600, 16, 16, 0, 0, SCALE_1_1, SCALE_1_1, 3));
        send(waiting[k], 1'b1);
      end
      wait_cycles(400);
      foreach (waiting[k]) if (!tag_waiting(waiting[k].tag)) fail("piece left before progress or restart");
      reg_expect('h008, 32'h0, "STATUS before the restart");
      allow_early[6] = 1'b1;
      progress(6, 0);
      wait_drained(6000, "pieces released by a restart");
      allow_early[6] = 1'b0;
      reg_expect('h008, 32'h2, "STATUS.STALE after the restart");
      reg_write('h008, 32'h2);
      reg_expect('h008, 32'h0, "STATUS after W1C of STALE");
      full_progress(6);
      random_units(6, 6, 900, 500);
      wait_drained(6000, "new picture after a stale release");
    end

    // A descriptor of the next picture ahead of the restart: never the old lines.
    for (int round = 0; round < 3; round++) begin
      unit_t old_unit;
      unit_t next_unit;
      old_unit = make_unit(5, 300 + 100 * round, 300, 16, 16, 0, 0, SCALE_1_1, SCALE_1_1, 3);
      send(old_unit);
      wait_drained(3000, "old picture");
      next_unit = old_unit;
      next_unit.tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      next_unit.gen = (epoch[5] + 1) & 1;
      send(next_unit);
      wait_cycles(300);
      if (!tag_waiting(next_unit.tag)) fail("unit of the next picture left before the restart");
      progress(5, 0);
      wait_cycles(100 + 50 * round);
      if (!tag_waiting(next_unit.tag)) fail("unit of the next picture left before its progress");
      progress(5, 5);
      progress(5, 511);
      wait_drained(4000, "unit of the next picture");
      send(old_unit.gen == (epoch[5] & 1) ? old_unit : next_unit);
      wait_drained(4000, "same lines after the restart");
    end

    // Restart with cached lines only: later units see the new picture.
    for (int round = 0; round < 4; round++) begin
      random_units(8, 0, 400, 300);
      wait_drained(6000, "slot 0 before restart");
      progress(0, 0);
      full_progress(0);
      random_units(8, 0, 400, 300);
      wait_drained(6000, "slot 0 after restart");
    end

    // Lines fetched after a lookup of another generation. Tile rows 2 of columns 18 and
    // 50 share one set, as do tile rows 1 of columns 23 and 55, so the units take both ways
    // of two sets. A unit of slot 0 with the other generation is looked up while they wait,
    // then progress lets them fetch, and a second pass must hit every line.
    progress(8, 0);
    if ((epoch[8] & 1) == (epoch[0] & 1)) progress(8, 0);
    begin
      unit_t pair [$];
      unit_t other;
      int    lines;
      pair.push_back(make_unit(8, 3 + 8 * 18, 11, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
      pair.push_back(make_unit(8, 3 + 8 * 50, 11, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
      pair.push_back(make_unit(8, 3 + 8 * 23, 7, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
      pair.push_back(make_unit(8, 3 + 8 * 55, 7, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
      foreach (pair[k]) send(pair[k]);
      wait_cycles(100);
      other = make_unit(0, 600, 600, 8, 8, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      send(other);
      wait_tag_done(other.tag, 2000, "unit of another generation");
      foreach (pair[k]) if (!tag_waiting(pair[k].tag)) fail("piece of a restarted slot left before progress");
      progress(8, 1);
      wait_drained(3000, "pieces of a restarted slot");
      clear_line_counters();
      lines = 0;
      foreach (pair[k]) begin
        unit_t again;
        again = pair[k];
        again.tag = next_tag;
        next_tag = (next_tag + 1) & 255;
        lines += unit_lines(again);
        send(again);
      end
      wait_drained(3000, "second pass of a restarted slot");
      reg_expect('h010, lines, "HIT_LINES, second pass after a lookup of another generation");
      reg_expect('h014, 0, "MISS_LINES, second pass after a lookup of another generation");

      // Two restarts bring the generation bit back, and the lines of two pictures ago
      // must not hit.
      progress(8, 0);
      progress(8, 0);
      full_progress(8);
      clear_line_counters();
      foreach (pair[k]) begin
        unit_t again;
        again = make_unit(8, pair[k].x, pair[k].y, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1);
        send(again);
      end
      wait_drained(3000, "two restarts later");
      reg_expect('h014, lines, "MISS_LINES, same lines two restarts later");
    end

    restart_with_fetch_held();
  endtask

  // A restart while a fetch of a covered piece waits for a miss slot. Slot 10's units take all
  // 32 miss slots for at least 400 cycles, slot 9's count then covers two of its waiting units,
  // and the restart releases all four while their fetches are held. Units of slot 10 that
  // follow look up lines in the released lines' sets, so that a released line index is given
  // to another key before any miss slot frees.
  task automatic restart_with_fetch_held();
    unit_t  released [$];
    unit_t  filling [$];
    longint reads_before;
    longint start;

    full_progress(10);
    while (outstanding > 0) @(posedge clk);
    latency_min = 400;
    latency_max = 700;
    arready_percent = 100;
    rvalid_percent = 100;
    ip_ready_percent = 100;

    // slot 9 at count 0: tile rows 20 and 26 need one CTU row, rows 200 and 300 more
    released.push_back(make_unit(9, 3 + 8 * 40, 3 + 4 * 20, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
    released.push_back(make_unit(9, 3 + 8 * 45, 3 + 4 * 26, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
    released.push_back(make_unit(9, 3 + 8 * 50, 3 + 4 * 200, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
    released.push_back(make_unit(9, 3 + 8 * 55, 3 + 4 * 300, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
    foreach (released[k]) send(released[k], 1'b1);

    // 32 lines of slot 10, four columns by two tile rows each
    reads_before = reads_accepted;
    for (int k = 0; k < 4; k++) begin
      filling.push_back(make_unit(10, 3 + 8 * (100 + 8 * k), 3 + 4 * 100, 25, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
    end
    foreach (filling[k]) send(filling[k]);
    start = cycle;
    while (reads_accepted < reads_before + 32 && cycle - start < 1000) @(posedge clk);
    if (outstanding != 32) fail($sformatf("held fetch case: %0d reads outstanding, expected 32", outstanding));

    progress(9, 1);
    wait_cycles(20);
    progress(9, 0);
    foreach (released[k]) wait_tag_done(released[k].tag, 300, "pieces released with their fetches held");
    if (outstanding != 32) fail("a miss slot freed before the released lines could be taken");

    // two more keys in each set of the covered units' lines
    for (int k = 0; k < 2; k++) begin
      send(make_unit(10, released[k].x + 256, released[k].y, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
      send(make_unit(10, released[k].x + 512, released[k].y, 1, 1, 0, 0, SCALE_1_1, SCALE_1_1, 1));
    end
    wait_drained(4000, "units after a restart with fetches held");
    full_progress(9);
    latency_min = 4;
    latency_max = 40;
    arready_percent = 80;
    rvalid_percent = 90;
  endtask

  // STALL COUNTER REGISTERS
  task automatic check_stall_registers(unit_t cached);
    logic [31:0] value;
    logic [31:0] output_value;
    logic [31:0] descriptor_value;
    bit          slverr;
    bit          aborted;
    bit          conclusive;
    int          aliases [$];

    // a write in a stall cycle, tried again where the clocks' phase moved
    conclusive = 1'b0;
    for (int trial = 0; trial < 3 && !conclusive; trial++) stall_write_trial(cached, conclusive);
    if (!conclusive) fail("the clocks' phase moved during every write trial");

    // an output stall alone, so that the two counts differ
    hold_stalls(cached, 1);
    wait_cycles(100);
    release_stalls("unit held at the output");
    reg_read('h018, output_value);
    reg_read('h01C, descriptor_value);
    if (output_value == descriptor_value || descriptor_value == 0) begin
      fail($sformatf("stall counts %0d and %0d do not tell the counters apart", output_value, descriptor_value));
    end

    // other offsets, and unmapped ones one address bit away, leave the counts
    reg_write('h010, 0);
    reg_write('h014, 0);
    aliases = '{'h020, 'h024, 'h038, 'h03C, 'h058, 'h05C, 'h098, 'h09C, 'h118, 'h11C, 'h218, 'h21C, 'h418, 'h41C,
                'h818, 'h81C};
    foreach (aliases[i]) begin
      apb_access(1'b0, aliases[i], 0, value, slverr, aborted);
      if (!slverr || value != 0) fail($sformatf("read of unmapped %h: error %0d data %h", aliases[i], slverr, value));
      apb_access(1'b1, aliases[i], 32'hFFFF_FFFF, value, slverr, aborted);
      if (!slverr) fail($sformatf("write of unmapped %h without error", aliases[i]));
    end
    reg_expect('h018, output_value, "OUTPUT_STALLS after writes of other offsets");
    reg_expect('h01C, descriptor_value, "DESCRIPTOR_STALLS after writes of other offsets");

    // presetn alone keeps both counts
    presetn = 1'b0;
    #(preset_min());
    presetn = 1'b1;
    wait_pclk_out_of_reset();
    reg_expect('h018, output_value, "OUTPUT_STALLS, first access after presetn");
    reg_expect('h01C, descriptor_value, "DESCRIPTOR_STALLS after presetn");

    // rst_n alone clears both, with a descriptor offered until it ends
    port_garbage = 1'b1;
    reset_offer = 1'b1;
    reset_clk_domain(rst_min());
    wait_clk_out_of_reset();
    port_garbage = 1'b0;
    reset_offer = 1'b0;
    reg_expect('h01C, 0, "DESCRIPTOR_STALLS, first access after rst_n");
    reg_expect('h018, 0, "OUTPUT_STALLS after rst_n");

    // both resets together clear both
    restore_software();
    hold_stalls(cached, 12);
    wait_cycles(300);
    release_stalls("units after rst_n");
    reg_read('h018, output_value);
    reg_read('h01C, descriptor_value);
    if (output_value == 0 || descriptor_value == 0) fail("no stalls counted ahead of both resets");
    port_garbage = 1'b1;
    reset_offer = 1'b1;
    fork
      begin
        rst_n = 1'b0;
        presetn = 1'b0;
        #(preset_min());
        presetn = 1'b1;
      end
      begin
        #(rst_min());
        rst_n = 1'b1;
      end
    join
    wait_clk_out_of_reset();
    wait_pclk_out_of_reset();
    port_garbage = 1'b0;
    reset_offer = 1'b0;
    reg_expect('h018, 0, "OUTPUT_STALLS, first access after both resets");
    reg_expect('h01C, 0, "DESCRIPTOR_STALLS after both resets");

    // a write clears its own counter whatever its data, and leaves the other
    restore_software();
    hold_stalls(cached, 12);
    wait_cycles(300);
    release_stalls("units after both resets");
    reg_read('h018, output_value);
    reg_write('h01C, 32'hFFFF_FFFF);
    reg_expect('h01C, 0, "DESCRIPTOR_STALLS after a write");
    reg_expect('h018, output_value, "OUTPUT_STALLS after a write of DESCRIPTOR_STALLS");
    hold_stalls(cached, 12);
    wait_cycles(300);
    release_stalls("units after a write of DESCRIPTOR_STALLS");
    reg_read('h01C, descriptor_value);
    reg_write('h018, 32'h0000_0001);
    reg_expect('h018, 0, "OUTPUT_STALLS after a write");
    reg_expect('h01C, descriptor_value, "DESCRIPTOR_STALLS after a write of OUTPUT_STALLS");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    int unmapped [$];
    define_slot(0, 1920, 1080);
    reset_both(0.5);
    wait_clk_out_of_reset();
    wait_pclk_out_of_reset();

    reg_expect('h000, 32'h5246_5301, "ID");
    reg_expect('h004, 32'h82, "CONFIG reset value");
    reg_expect('h008, 32'h0, "STATUS reset value");
    reg_expect('h00C, 32'h0, "AXI_ERRORS reset value");
    reg_expect('h010, 32'h0, "HIT_LINES reset value");
    reg_expect('h014, 32'h0, "MISS_LINES reset value");
    reg_expect('h018, 32'h0, "OUTPUT_STALLS reset value");
    reg_expect('h01C, 32'h0, "DESCRIPTOR_STALLS reset value");
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 6; k++) reg_expect('h100 + 32 * s + 4 * k, 32'h0, "slot register reset value");
    end

    reg_write('h004, 32'hFFFF_FFFF);
    reg_expect('h004, 32'hF3, "CONFIG fields");
    reg_write('h004, 32'h0000_0003);
    reg_expect('h004, 32'h3, "CONFIG code 3 reads back");
    reg_write('h000, 32'h0);
    reg_expect('h000, 32'h5246_5301, "ID after a write");
    for (int s = 0; s < 16; s++) begin
      logic [31:0] pattern;
      pattern = s % 2 == 0 ? 32'hFFFF_FFFF : 32'h5A5A_A5A5 ^ (s << 3);
      for (int k = 0; k < 5; k++) reg_write('h100 + 32 * s + 4 * k, pattern ^ k);
      for (int k = 0; k < 3; k++) reg_expect('h100 + 32 * s + 4 * k, (pattern ^ k) & 32'h0FFF_FFFF, "slot base");
      reg_expect('h10C + 32 * s, (pattern ^ 3) & 32'h07FF_07FF, "SLOT_PITCH fields");
      reg_expect('h110 + 32 * s, (pattern ^ 4) & 32'h1FFF_1FFF, "SLOT_SIZE fields");
      reg_write('h114 + 32 * s, pattern);
      reg_expect('h114 + 32 * s, pattern & 32'h0001_01FF, "SLOT_PROGRESS restore");
    end

    // a strobe sets UPDATED, and a later restore is ignored
    progress(9, 17);
    reg_expect('h114 + 32 * 9, 32'h8000_0011 | (dut_gen[9] << 16), "SLOT_PROGRESS after a strobe");
    apb_access(1'b1, 'h114 + 32 * 9, 32'h0000_0003, value, slverr, aborted);
    if (slverr) fail("restore write with UPDATED set gave an error");
    reg_expect('h114 + 32 * 9, 32'h8000_0011 | (dut_gen[9] << 16), "SLOT_PROGRESS restore after a strobe");
    progress(9, 0);
    reg_expect('h114 + 32 * 9, 32'h8000_0000 | (dut_gen[9] << 16), "SLOT_PROGRESS after a restart");
    progress(9, 5);
    progress(9, 3);
    reg_expect('h114 + 32 * 9, 32'h8000_0003 | (dut_gen[9] << 16), "SLOT_PROGRESS after a lower count");

    unmapped = '{'h020, 'h040, 'h0FC, 'h118, 'h11C, 'h2F8, 'h2FC, 'h300, 'h304, 'h400, 'h800, 'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 0, value, slverr, aborted);
      if (!slverr || value != 0) fail($sformatf("read of unmapped %h: error %0d data %h", unmapped[i], slverr, value));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, slverr, aborted);
      if (!slverr) fail($sformatf("write of unmapped %h without error", unmapped[i]));
    end
    reg_expect('h004, 32'h3, "CONFIG after unmapped writes");
    reg_expect('h100 + 32 * 15, 32'h0A5A_A5A5 ^ (15 << 3), "last slot after unmapped writes");

    // access while the clk domain is in reset
    fork
      reset_clk_domain(rst_min() + 80.0);
      begin
        #(5 * PCLK_PERIOD);
        apb_access(1'b0, 'h000, 0, value, slverr, aborted);
        if (!slverr || value != 0) fail($sformatf("read during clk reset: error %0d data %h", slverr, value));
        apb_access(1'b1, 'h004, 32'h11, value, slverr, aborted);
        if (!slverr) fail("write during clk reset without error");
      end
    join
    wait_clk_out_of_reset();
    reg_expect('h004, 32'h82, "CONFIG after a write during reset");
    reg_expect('h114, 32'h0, "SLOT_PROGRESS after rst_n");

    // line counters with traffic: cold misses, then hits of the same unit
    config_value = 32'h82;
    restore_software();
    full_progress(0);
    begin
      unit_t u;
      u = make_unit(0, 400, 400, 16, 16, 0, 0, SCALE_1_1, SCALE_1_1, 3);
      send(u);
      wait_drained(3000, "counter unit");
      reg_expect('h014, unit_lines(u), "MISS_LINES after a cold unit");
      reg_expect('h010, 0, "HIT_LINES after a cold unit");
      u.tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      send(u);
      wait_drained(3000, "counter unit again");
      reg_expect('h010, unit_lines(u), "HIT_LINES after the same unit");
      reg_write('h010, 0);
      reg_expect('h010, 0, "HIT_LINES after a clearing write");
      reg_write('h014, 0);
      reg_expect('h014, 0, "MISS_LINES after a clearing write");
      check_stall_registers(u);
    end
  endtask

  // RESTORE AGAINST A FINAL UPDATE
  task automatic test_restore_race();
    define_slot(0, 1920, 1080);
    define_slot(7, 1920, 1080);
    bring_up();
    full_progress(0);
    progress(7, 5);
    for (int offset = -4; offset < 44; offset += 2) begin
      unit_t waiting;
      unit_t covered;
      logic [31:0] value;
      bit slverr;
      bit aborted;
      rst_n = 1'b0;
      #(rst_min());
      rst_n = 1'b1;
      wait_clk_out_of_reset();
      reg_write('h004, config_value);
      program_slot(7);
      program_slot(0);
      reg_write('h114, producer_rows[0] | ((epoch[0] & 1) << 16));
      // needs six CTU rows of 128 (rows 640 to 767), and one that needs fewer
      waiting = make_unit(7, 300, 700, 16, 8, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      covered = make_unit(7, 300, 100, 16, 8, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      send(waiting);
      send(covered);
      fork
        apb_access(1'b1, 'h114 + 32 * 7, 32'd5, value, slverr, aborted);
        begin
          longint start;
          start = cycle;
          if (offset > 0) wait_cycles(offset);
          if (offset == -4) progress(7, 6);
          else begin
            strobe_t strobe;
            strobe.slot = 7;
            strobe.rows = 6;
            prog_queue.push_back(strobe);
          end
        end
      join
      if (slverr || aborted) fail("restore write failed");
      wait_cycles(4);
      reg_read('h114 + 32 * 7, value);
      if (value[8:0] != 6 || !value[31]) fail($sformatf("restore racing the final update at %0d: SLOT_PROGRESS %h", offset, value));
      dut_rows[7] = value[8:0];
      dut_gen[7] = value[16];
      dut_updated[7] = value[31];
      wait_drained(4000, $sformatf("pieces after a restore racing the final update at %0d", offset));
    end

    // A progress write while UPDATED is set leaves the count, so a waiting piece stays
    // held, also when the update just before it was of another slot and covered more.
    begin
      unit_t waiting;
      progress(7, 5);
      waiting = make_unit(7, 300, 700, 16, 8, 0, 0, SCALE_1_1, SCALE_1_1, 1);
      send(waiting);
      wait_cycles(200);
      progress(0, 511);
      reg_write('h114 + 32 * 7, 32'd5 | (dut_gen[7] << 16));
      wait_cycles(300);
      if (!tag_waiting(waiting.tag)) fail("piece left on a progress write that kept the count");
      progress(7, 6);
      wait_drained(4000, "piece after a progress write that kept the count");
    end

    // A restore that meets strobes of another slot in every cycle waits for them and
    // then takes effect.
    begin
      logic [31:0] value;
      bit slverr;
      bit aborted;
      rst_n = 1'b0;
      #(rst_min());
      rst_n = 1'b1;
      wait_clk_out_of_reset();
      reg_write('h004, config_value);
      fork
        apb_access(1'b1, 'h114 + 32 * 7, 32'd6 | ((epoch[7] & 1) << 16), value, slverr, aborted);
        begin
          for (int n = 0; n < 120; n++) begin
            strobe_t strobe;
            strobe.slot = 0;
            strobe.rows = 511;
            prog_queue.push_back(strobe);
          end
          while (prog_queue.size() > 0 || prog_active) @(posedge clk);
        end
      join
      if (slverr || aborted) fail("restore write beside strobes of another slot failed");
      dut_rows[7] = 6;
      dut_gen[7] = epoch[7] & 1;
      wait_cycles(4);
      reg_expect('h114 + 32 * 7, progress_word(7), "SLOT_PROGRESS restored beside strobes of another slot");
    end
  endtask

  // MIXED RANDOM TRAFFIC
  task automatic test_random();
    define_slot(0, 7680, 4320);
    define_slot(1, 1920, 1080);
    define_slot(2, 1000, 600);
    bring_up();
    start_stall_poller();
    for (int round = 0; round < 6; round++) begin
      int slot;
      slot = round % 3;
      ip_ready_percent = 40 + 10 * round;
      arready_percent = 30 + 10 * round;
      latency_min = 1 + 20 * round;
      latency_max = 30 + 40 * round;
      progress(slot, 1 + round);
      random_units(20, slot, 900, 500);
      random_units(10, (slot + 1) % 3, 900, 500);
      wait_cycles(200);
      for (int rows = 2 + round; rows < 20; rows += 3) begin
        progress(0, rows + 20);
        progress(1, rows);
        progress(2, rows);
        wait_cycles(50);
      end
      progress(0, 511);
      progress(1, 511);
      progress(2, 511);
      wait_drained(30000, "random traffic");
      expect_stalls_still($sformatf("stall counts after random round %0d", round));
      if (round == 3) begin
        random_units(20, 0, 1800, 1000);
        wait_cycles(200);
        stop_stall_poller();
        reset_clk_domain(rst_min() + 3.3);
        pu_queue = {};
        wait_clk_out_of_reset();
        restore_software();
        start_stall_poller();
      end
    end
    stop_stall_poller();
  endtask

  // START STATE
  // Every table starts empty, also where a simulator fills variables at random.
  function automatic void clear_bench();
    for (int s = 0; s < 16; s++) begin
      picture[s] = '{base: '{0, 0, 0}, luma_pitch: 0, chroma_pitch: 0, width_m1: 0, height_m1: 0};
      dut_slots[s] = picture[s];
      live[s] = 1'b0;
      epoch[s] = 0;
      final_rows[s] = 0;
      producer_rows[s] = 0;
      allow_early[s] = 1'b0;
      dut_rows[s] = 0;
      dut_gen[s] = 0;
      dut_updated[s] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      accept_edge[t] = 0;
      latency_open[t] = 1'b0;
      latency_measure[t] = 1'b0;
    end
    for (int i = 0; i < 32; i++) begin
      reads[i].busy = 1'b0;
      reads[i].beat = 0;
      reads[i].error_mask = 0;
    end
    ip_held = 1'b0;
    ar_waiting = 1'b0;
    r_presenting = 1'b0;
    ar_hold = 1'b0;
    stray_beat = 1'b0;
    stray_presenting = 1'b0;
    for (int c = 0; c < 2; c++) begin
      stall_registered[c] = 1'b0;
      stall_count[c] = 0;
      stall_base_low[c] = 0;
      stall_base_high[c] = 0;
      stall_known[c] = 1'b0;
    end
  endfunction

  // RUN SELECTION
  // Each test runs in a process of its own, which starts once the run's settings are read. The
  // compiled bench then has one coroutine for each test, and not one that holds every test and
  // every task that they call, which the C++ compiler builds far more slowly.
  bit settings_read = 1'b0;

  task automatic end_run();
    wait_cycles(50);
    if (!drained()) fail("pieces left at the end of the run");
    if (current_open || pending.size() != 0) fail("beats missing at the end of the run");
    finish_run();
  endtask

  initial begin
    clear_bench();
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    settings_read = 1'b1;
    case (test_name)
      "workload", "vectors", "reset_clk", "reset_apb", "reset_sweep", "hazards", "errors", "tables",
      "restart", "registers", "restore_race", "random": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

  initial begin
    wait (settings_read);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "vectors") begin
      test_vectors();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "reset_clk") begin
      test_reset_clk();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "hazards") begin
      test_hazards();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "errors") begin
      test_errors();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "tables") begin
      test_tables();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "restart") begin
      test_restart();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "registers") begin
      test_registers();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "restore_race") begin
      test_restore_race();
      end_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "random") begin
      test_random();
      end_run();
    end
  end

endmodule
