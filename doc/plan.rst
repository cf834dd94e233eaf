Logbook-RFS plan
================

Design
------

Logbook-RFS is the scaled-reference fetch scheduler of one pipe of an 8K VVC decoder. It sits between the
syntax parser and the interpolation filters. Under reference picture resampling a reference picture can be
twice or as little as an eighth the size of the current one, so the reference footprint of a prediction unit
grows and shrinks with the ratio. The block turns each unit's descriptor into that footprint, cuts it into
pieces of at most sixteen 64-byte lines, looks the lines up in a 16 KB reference cache and fetches misses over
AXI. It then holds each piece until reconstruction progress shows that its reference rows are final, and
streams the lines, realigned to the footprint's phase, to the interpolator. Pieces that are ready overtake
pieces that wait, so a slow miss or a late reference row does not stall the interpolator.

The block is one flat level, ``rfs``, on ASAP7. It was estimated at about 50,000 cells, and after the first
synthesis its planned size was corrected to about 97,000 cells at ``WINDOW_DEPTH`` 24. It has twelve SRAM macros,
a functional clock ``clk`` at 800 MHz shared with the memory fabric, and an APB clock ``pclk`` at 100 MHz.
Everything seen at the ports and registers is defined in the Logbook-RFS interface. This plan gives the inside of
the block, its sizes and their derivation, and its floorplan, clocking and power.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
     - Cells (estimate)
   * - Footprint
     - ``rfs_footprint``
     -
     - 5,000
   * - Splitter
     - ``rfs_splitter``
     -
     - 2,000
   * - Tag store
     - ``rfs_tag_store``
     - 4 x ``fakeram_32x46`` behind ``rfs_tag_ram``
     - 6,000
   * - Reorder window and progress table
     - ``rfs_window``, ``rfs_progress``
     -
     - 14,000 at 32 entries
   * - Miss engine
     - ``rfs_miss_engine``
     -
     - 5,000
   * - Data store
     - ``rfs_data_store``
     - 8 x ``fakeram_256x64`` behind ``rfs_data_ram``
     - 1,500
   * - Aligner and output
     - ``rfs_aligner``
     -
     - 5,000
   * - Registers and APB bridge
     - ``rfs_csr``, ``rfs_apb_bridge``
     -
     - 4,000

The estimates total about 43,000 cells at 32 window entries. ``WINDOW_DEPTH`` may be set from 24 to 48 (about
370 cells an entry) and is fixed after the first synthesis to come nearest 50,000. The first synthesis counted
105,419 cells at 32 entries, more than twice the estimate. The line state in flops (256 lines of state, pin count,
slot and generation) made the tag store 30,000 cells, the 8-beat output queue made the aligner 18,000 and the
window took about 750 cells an entry. We therefore set ``WINDOW_DEPTH`` to 24, the nearest setting to 50,000,
and report the count as far off the plan rather than cut the design. The per-unit counts are in the run records. The SRAMs are the kit's fakeram macros, which have abstract timing and
no measured power, so every figure that rests on them is an estimate and is marked so.

Every unit runs on ``clk`` and resets synchronously from the ``clk`` reset synchronizer. Control state
(valids, states, counters) is reset, and registers that hold only data or addresses are not.

Footprint
~~~~~~~~~

The footprint unit accepts one descriptor on the ``pu_`` link and computes the luma and chroma sample ranges
that the 8-tap and 4-tap filters need, clamped to the reference plane, as tile ranges with the horizontal phase.
The arithmetic is the one given in the Logbook-RFS interface, section Footprint. The unit takes three stages:
the motion vector is added to the corner positions first, then the four corners are multiplied by the scale
factors, then rounding, filter margins, clamping and the tile division follow. ``pu_ready`` comes from a
register.

Splitter
~~~~~~~~

The splitter cuts each footprint into pieces of at most 4 x 4 tiles in the order of the Logbook-RFS interface,
section Pieces. The first piece of every unit is a single tile row, so that its lookup takes one cycle. Column
groups advance by three tiles where the phase is not zero.

For each piece the splitter computes the number of completed CTU rows that the piece needs. The bottom row is
the last sample row of the piece's lowest tile, counted in luma rows (chroma row ``c`` is luma row ``2c + 1``).
``FILTER_MARGIN`` is added, the sum is clamped to the slot's ``HEIGHT_M1``, and the need is that row shifted
right by the CTU size's logarithm, plus one. The clamp is what lets pieces along the bottom of a picture become
ready. The fetch rule and the ready rule both use this one figure.

A piece takes a free window entry when its header is sent (``alloc_valid``), and its tile rows then go to the
tag store one row a cycle. The splitter stalls while no entry is free and while ``lookup_ready`` is low.

Lines and sets
~~~~~~~~~~~~~~

A line is one tile, 8 x 4 samples in 16-bit containers. Its key is slot (4 bits), generation (1), plane (2),
tile row (12) and tile column (11). The cache has 128 sets of two ways.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Formed from
   * - bank
     - 2
     - ``col[1:0]``
   * - word
     - 5
     - ``{row[1:0], col[4:2] ^ row[4:2] ^ {plane, 1'b0}}``
   * - set
     - 7
     - ``{bank, word}``
   * - line index
     - 8
     - ``{set, way}``, also the word address in every data bank
   * - tag
     - 23
     - ``{slot, gen, plane, row[11:2], col[10:5]}``

One tile row of a piece (up to four lines) falls in four distinct banks, so it is looked up in one cycle. A
4 x 4 piece maps to sixteen distinct sets. The exclusive-or with ``row[4:2]`` spreads pieces stacked four tile
rows apart over different sets, and the plane term keeps Cb and Cr of one position out of a shared set.

Tag store
~~~~~~~~~

Each of the four ``fakeram_32x46`` banks holds 32 words of two 23-bit ways (``{way1, way0}``). The SRAM has no
write mask, so a tag write writes the whole word, taking the other way from the read data with its bypass. The
valid bit is not in the SRAM. Line state sits in flops for every line index.

.. list-table:: Line state, per line index
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - state
     - 2
     - INVALID, WAIT (tag written, no read requested), FILLING (read outstanding), VALID
   * - pin count
     - 6
     - window entries that hold the line
   * - slot, gen
     - 5
     - owner, for restarts and for the generation check at fill

A way matches when its tag equals the looked-up tag and its state is not INVALID. Each line of a looked-up row
has one of these outcomes:

.. list-table::
   :header-rows: 1

   * - Matching way
     - Result
     - Action
   * - VALID, or FILLING with its fill in the same cycle
     - hit
     - pin count plus one
   * - WAIT or FILLING
     - missing
     - pin count plus one, no new allocation
   * - none, a victim is free
     - missing
     - victim takes the tag, state WAIT, slot and gen recorded, pin count one
   * - none, no victim free
     - stall
     - ``lookup_ready`` falls, nothing of the row is committed, the row is retried

A victim must have no pins and be INVALID or VALID. An INVALID way is taken first, otherwise a round-robin bit
of the set chooses. A tag write costs its bank one cycle in which no lookup reads it, so ``lookup_ready`` is
registered and drops for that cycle. A tag write and the line state it sets are bypassed to every lookup of the
same set still in flight. The tag store also counts the hits and misses of each looked-up row for
``HIT_LINES`` and ``MISS_LINES``, and returns one registered result a row: entry, row within the piece, last-row
flag, four line indices and four missing bits. ``release_valid`` from the window lowers the pin count of the
line that leaves.

A fetch from the window moves a WAIT line to FILLING and passes it to the miss engine when a miss slot is free.
A fetch of a line in any other state is consumed and sends nothing. A fetch of a WAIT line with no free miss
slot is refused, and the window retries. Two fetches of one line in consecutive cycles send one miss, because
the second sees the state that the first has just set.

A fill (``fill_valid``) moves a FILLING line to VALID when it has no error and its generation is still the
slot's, and to INVALID otherwise. A slot restart moves every VALID line of the slot's previous generation to
INVALID. Lines that are pinned keep their data in the banks, so pieces already holding them still read them,
but no later lookup finds them.

Reorder window
~~~~~~~~~~~~~~

The window holds ``WINDOW_DEPTH`` pieces, each in one entry of about 215 bits: the piece header (tag, slot,
generation, plane, first row and column, size, phase, CTU rows needed), sixteen line indices, and for each line
a needs-fill bit and a requested bit, with busy, building, met and error bits. ``free_entry`` is the lowest free
entry, registered, with an allocation in the current cycle taken into account.

An entry is building from allocation until its last lookup result. Each result writes four line indices and
their needs-fill bits. Every fill broadcast clears needs-fill in every entry and line position that holds its
index, including the result written in the same cycle, and sets the entry's error bit on an errored fill.

Progress is met when the slot's generation equals the piece's and the slot's completed rows reach the piece's
need. Met is taken from the progress table at allocation, and every update event from the allocation cycle on
recomputes it for the entries of that slot, so an update in the allocation cycle is not lost. A restart event
marks every busy entry of the slot with another generation as stale, an entry allocated in the event's cycle
included. Met and error are set, and ``STATUS.STALE`` is set once for the event.

The ready bit of an entry is busy, not building, met and no needs-fill, and it is registered. The pick chooses
the oldest ready entry with an age matrix over the registered ready bits, in one cycle. The picked entry's
lines leave one a cycle in row-major order, each when the data store grants the read and an output credit is
free. The next pick is made while the current piece issues its last line, so pieces leave back to back. Each
line that leaves releases its pin, and the entry frees with its last line.

Fetch rule. Among busy entries with met set and not stale, the fetch scheduler chooses a line with needs-fill
set and not yet requested and sends it to the tag store with its key. The line is marked requested when the
scheduler takes it, and in every other entry that waits for the same line index in the cycle after the tag
store takes the request. A line that the lookup finds already filling is marked requested when its result is
written. Each fetched line therefore costs one request, however many pieces share it. A piece without met never
fetches, so no read is issued for a line before progress covers the piece that needs it. Until then a missed
line stays WAIT in the line state and needs-fill in the entry, holding no miss slot, and later lookups carry
on. Entries released by a restart issue without fetching. A request that the scheduler holds for a released
entry is dropped, because the released line can lose its last pin and be given to another key before the
request reaches the tag store, which checks only the line's state.

Progress table
~~~~~~~~~~~~~~

Sixteen slots hold completed CTU rows (9 bits), a generation bit and an ``UPDATED`` flag. The port strobe is
registered first.

- A strobe sets the slot's rows to ``prog_rows`` and sets ``UPDATED``. ``prog_rows = 0`` also toggles the
  generation, which is the slot restart.
- A restore from an APB write of ``SLOT_PROGRESS`` sets the generation, and the rows only while ``UPDATED`` is
  0, with no restart. A restore waits one cycle when a strobe is registered in the same cycle, and the whole
  restore, generation included, is dropped if that strobe is of its own slot.
- Every change sends one registered update event (slot, rows, generation, restart) in the cycle in which the
  table changes, so the table and the event always agree.

Miss engine
~~~~~~~~~~~

The miss engine has 32 miss slots, and the slot number is ``axi_arid``. A slot holds the line index, the
address, an AR-sent flag, a beat count and an error flag. ``miss_ready`` is registered and means that a slot is
free in the next cycle. The address is ``(base << 12) + (row * pitch + col) * 64`` with the plane's base and
pitch from the slot registers, and the multiply is pipelined. A free-running arbiter sends one AR from the slots
with one pending, and ``axi_arvalid`` comes from a register.

Read data enters a skid buffer, and ``axi_rready`` comes from a register. The first beat of an ID carries
banks 0 to 3 of the line and the second (``axi_rlast``) banks 4 to 7. With the second beat's write,
``fill_valid`` pulses for one cycle with the index and error, and the slot frees. A read is outstanding from
the cycle after its AR handshake, and a beat with an ID that has no outstanding read is dropped.

AXI errors. ``axi_rresp[1]`` on either beat marks the line as errored. The line is counted once in
``AXI_ERRORS``, sets ``STATUS.AXI_ERROR``, and its data goes as returned to every piece waiting for it, whose
beats carry ``ip_info.error``. The fill then leaves the line INVALID, so the next lookup fetches it again
instead of hitting bad samples.

Data store
~~~~~~~~~~

Eight ``fakeram_256x64`` banks hold 256 lines. Bank ``k`` holds bytes ``8k`` to ``8k + 7`` of every line at word
``line index``, so tile row ``r`` lies in banks ``2r`` and ``2r + 1``. A read takes all eight banks. Every
first beat enters a one-line stage, and the line's second beat writes the whole line in one cycle. A first beat
that finds the stage taken, which needs responses interleaved between IDs, writes the staged half into banks 0
to 3 first, and that line's second beat then writes banks 4 to 7 alone. Fill writes have priority
(``read_grant`` is low in a write cycle), so a missed line costs one read cycle, or two when a later first beat
pushes its first half out of the stage. Read data leaves the SRAM in the next cycle and is registered at the channel exit, so ``line_valid`` follows the read by
two cycles, with the line's sideband carried in flops beside it.

Aligner and output
~~~~~~~~~~~~~~~~~~

The aligner has four row slices of 128 bits, and slice ``r`` takes only banks ``2r`` and ``2r + 1``. It holds
one line. When a line arrives and one is held, the held line leaves as a beat, funnelled with the new line if
the new line is its right neighbour in the piece (row end clear), or with zeros and marked partial if the phase
is not zero. The new line is then held. A held line that ends its row leaves alone when no line arrives. Sample
``s`` of row ``r`` of the beat is sample ``s + phase`` of the held line where ``s + phase < 8``, and sample
``s + phase - 8`` of the next line otherwise.

Beats enter an output queue of ``OUT_CREDITS`` (6) entries of 552 bits. ``ip_valid``, ``ip_data`` and
``ip_info`` come from registers, ``ip_ready`` enters a skid buffer, and a credit returns to the window for each
beat that leaves. No port signal drives a wide enable directly.

Registers and APB bridge
~~~~~~~~~~~~~~~~~~~~~~~~

All registers sit in the ``clk`` domain (Logbook-RFS interface, Registers). The bridge's ``pclk`` half captures
an access and raises a request level. The ``clk`` half synchronizes it, pulses the access to the registers and
raises an acknowledge with stable read data and error when the access is done. The ``pclk`` half synchronizes
the acknowledge, completes the transfer with ``apb_pready`` for one cycle, drops the request and waits for the
acknowledge to fall. A write of ``SLOT_PROGRESS`` is held as a restore until the progress table takes it.
Every crossing goes through ``rfs_sync`` and is bounded by ``set_max_delay`` of one ``clk`` period.

Bypasses and stalls
~~~~~~~~~~~~~~~~~~~

The design has these bypasses and stalls and no others.

.. list-table::
   :header-rows: 1

   * - Event
     - Meets
     - Outcome
   * - tag write and line state of a new line
     - a later lookup of the same set still in flight
     - the lookup sees the new tag and state
   * - fill of a FILLING line
     - its lookup in the same cycle
     - hit
   * - fill
     - the result write of a piece that holds the line
     - needs-fill cleared in the written entry
   * - progress update or restart
     - an allocation in the same cycle or an entry still building
     - met recomputed for the entry, or the entry marked stale by a restart
   * - fetch of a line
     - a fetch of the same line in the next cycle
     - one miss sent
   * - fetch taken by the tag store
     - entries that wait for the same line
     - the line marked requested in them one or two cycles later, or a request taken without a read
   * - fill write (second beat, or a staged half pushed out)
     - a line read in the same cycle
     - the write goes first, the read waits (``read_grant`` low)
   * - restore write of ``SLOT_PROGRESS``
     - a port strobe in the same cycle
     - the strobe goes first, the restore waits a cycle and is dropped if the strobe's slot is its own

.. list-table::
   :header-rows: 1

   * - Stage
     - Stalls while
   * - footprint (``pu_ready`` low)
     - the splitter has not taken the previous footprint
   * - splitter
     - no window entry is free, or ``lookup_ready`` is low
   * - tag store (``lookup_ready`` low)
     - a tag write holds its bank, or a line of the row finds no victim
   * - fetch
     - the line is WAIT and no miss slot is free (``miss_ready`` low)
   * - issue
     - ``read_grant`` is low, or no output credit is free
   * - output queue
     - never, since it takes beats while ``ip_ready`` is low and the credits stop issue before it is full

Pipeline and latency
--------------------

The first line of an all-hit unit must reach the interpolator within 15 cycles of descriptor accept, on a unit
with no earlier beat still to leave and ``ip_ready`` high. Cycle 0 is the cycle that ends with the accept edge.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - descriptor register, position plus motion vector
   * - 2
     - scale products of the corners
   * - 3
     - rounding, filter margins, clamp, tile ranges
   * - 4
     - footprint register, first piece (one tile row), tag addresses
   * - 5
     - lookup register, tag SRAM address presented
   * - 6
     - tag read, both ways compared in four banks, line state and fill bypass
   * - 7
     - result register, window entry written with fill and progress bypasses, ready bit registered
   * - 8
     - oldest-ready pick, credit check
   * - 9
     - issue register, data bank read of the first line
   * - 10
     - bank output, channel-exit register, second line read
   * - 11
     - first line held in the aligner
   * - 12
     - second line arrives, funnel and shift into the output register
   * - 13
     - ``ip_valid`` with the first beat

The first beat leaves in cycle 13, two cycles inside the limit. The bench measures the worst first-line
latency on all-hit 16 x 16 units at 1:1 and at 2:1 (``FIGURE hit_latency_cycles``) against the
specification's bound of 15.

Throughput
----------

- Hits. One line leaves a cycle, and pieces follow each other without a gap because the next pick is made
  during the current piece's last line. The workload run measures ``FIGURE hit_lines_per_kcycle`` on an all-hit
  stream of four-line pieces with the interpolator always ready, against the specification's minimum of 1000 lines per thousand cycles.
  One line a cycle holds while units are not so small that the descriptor link, at four units in five cycles,
  limits them, as with one-line units of a one-tile reference picture.
- Lookup. Four lines are looked up a cycle, four times the output rate, so the splitter runs ahead and keeps
  the window full.
- Misses. The read channel returns one line every two cycles, each missed line takes one cycle from the bank
  reads, and 32 reads can be outstanding. The specification's sustained rate, one four-line piece every four
  cycles, is set on a stream of four-line pieces that each need one line that no earlier piece fetched,
  whether their other lines are cached or still being filled. On that stream a piece takes four line reads
  and one fill write of the single-ported banks, so the design gives one piece every five cycles. The workload
  run measures ``FIGURE miss_pieces_per_kcycle`` on both streams at four cycles of memory latency per window
  entry, and it reads 200 pieces per thousand cycles against the specification's 250, which is not met. The
  run holds both streams at 8 cycles, two cycles an entry and four cycles an entry to the design's one piece
  every five cycles, so that it fails if the rate drops. The eight banks move one line a cycle, so one piece
  every four cycles needs each new line read from a buffer beside the banks while they write it. That saves
  the cycle only if the piece issues within about two fills of its line, and under a steady stream the window
  holds up to 20 ready pieces ahead of it. A two-line buffer alone costs about 4,700 cells, which puts the
  design over the ceiling of 100,000. At four cycles an entry the window bounds the rate below 250 in any
  case (see Window depth).

Sizes and margins
-----------------

Window depth. A piece holds its entry from allocation until it issues, which is the memory latency plus
about 17 cycles of lookup, fetch scheduling, address pipeline, fill write and pick. At one piece every ``T``
cycles, ``WINDOW_DEPTH`` entries cover ``WINDOW_DEPTH x T - 17`` cycles of memory latency. At the design's
five cycles a piece, 24 entries cover about 103 cycles, and a longer latency lowers miss throughput in
proportion. At the specification's four cycles, 24 entries would cover about 79 cycles, short of the 96 that
the specification pairs with 24 entries, because that pairing leaves out the 17 cycles.

Cache. 256 lines of 64 bytes give 16 KB, held as eight banks of 256 words of 64 bits. Sixteen full 4 x 4
pieces pin every line, while 32 four-line pieces pin half of them, so with large pieces the free ways rather
than the window bound the number of pieces in flight. The tag store needs 128 sets of two ways, which is four
banks of 32 words, one bank for each line of a tile row.

Tag width. The set index holds ``col[4:0]`` and ``row[1:0]``, and ``col[4:2]`` is recovered from the word
through ``row[4:2]`` and the plane. The stored tag is therefore slot (4), plane (2), ``row[11:2]`` (10) and
``col[10:5]`` (6), 22 bits, plus the generation bit, 23 bits. Two ways fill the 46-bit word exactly, which is
why the valid bit lives with the line state in flops.

Pin count. A piece holds a line once, so at most ``WINDOW_DEPTH`` (48 at the most) entries pin one line, and
six bits suffice.

Miss slots. 32 slots give one outstanding read per window entry and match the 5-bit AXI ID. A stream in which
every piece misses one line runs at one piece every five cycles up to about 103 cycles of latency, where the
window, not the slots, sets the bound (200 pieces per thousand cycles at 96 cycles in the workload run). Pieces with more
missed lines share the slots and run slower, which the miss-heavy phase of the workload run shows.

Output credits. With the interpolator ready, a credit comes back after the issue register, bank read, channel
exit, one cycle held in the aligner for the neighbour, the output register and the registered return. Six credits
keep one line a cycle in the bench's all-hit stream, and five leave bubbles, so we use six. The output queue
holds one beat per credit, so every line issued has a place when ``ip_ready`` falls.

Outline. The outline is a contract with the SoC and is fixed at 235.98 x 158.76 um (37,464 um2). It was derived
once, at RTL freeze, from the frozen netlist at 52% starting utilization, counted as (cell area + macro area) /
core area, with a 1.5:1 aspect. The macros take 8 x 16.72 x 42.00 + 4 x 6.08 x 11.20 = 5,890 um2 and the
synthesized cells 12,709 um2, so the core is (5,890 + 12,709) / 0.52 = 35,768 um2, which in whole rows and sites
at 1.5:1 is 231.66 x 154.44 um. A margin of 2.16 um on every side gives the die. The floorplan script takes the
outline as this figure and reports the starting utilization against it.

Reserved bands. Eight M7 bands, each 1/32 of the die width ``W`` wide and centred at ``(k + 0.5) W / 8``, take
8 / 32 of the M7 tracks, the quarter that the SoC reserves. Between two bands lies 3W/32 of free M7 (about
22.1 um), and the lines ``x = j W / 8`` run halfway between bands.

Insertion and skew. The specification caps ``clk`` insertion at 350 ps and skew at 80 ps at the slow corner.
Two sinks whose paths part at the tree root differ under 5% OCV by up to 2 x 5% of their divergent delay, about
35 ps at 350 ps, so the tree is built to leave about 45 ps for structural imbalance. The clock-path slew limit
is 60 ps, which one ICGx1 meets with about twelve flops.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns in ``func``, 10 ns in ``shift``
     - every unit but the APB bridge's ``pclk`` half
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB bridge's ``pclk`` half and scan chain 15

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. In ``func`` the case analysis holds
``scan_en``, ``test_mode`` and ``scan_in`` at 0. In ``shift`` only ``test_mode`` is held at 1, and ``scan_en`` is
a timed input on ``clk`` and ``pclk``.

Reset synchronizers. ``rst_n`` and ``presetn`` each enter their domain through ``rfs_reset_sync``, two flops
without asynchronous clear, so both the assertion and the release are taken on the clock. No ASAP7 scan flop has
an asynchronous clear, so every flop resets synchronously from the synchronizer output, and both clocks must
run while either reset is low. An asynchronous assertion would reach the synchronous resets of running logic at
any point of a cycle and split a transfer, with one side of a handshake reset and the other not. The ports are
gated from the last synchronizer flop: ``pu_ready``, ``axi_arvalid``, ``axi_rready`` and ``ip_valid`` are ANDed
after their registers with the ``clk`` synchronizer output, and ``apb_pready`` with the ``pclk`` one. The gate
closes one edge before the synchronous reset clears the logic, so no transfer completes at that edge.
Synchronizer flops are not on scan chains.

Minimum reset lengths are those of the Logbook-RFS interface, section Resets: ``rst_n`` low for 4 ``pclk``
cycles plus 8 ``clk`` cycles, ``presetn`` low for 4 ``pclk`` cycles.

Reset of one domain alone.

- ``rst_n`` clears the whole ``clk`` domain: registers, progress table, line state, window, miss slots,
  aligner and output queue. Outstanding AXI reads are abandoned, since AXI resets both ends of the interface
  together, and descriptors and beats in flight are lost. The bridge's ``pclk`` half sees the reset through a
  synchronizer, ends a waiting access with ``apb_pslverr``, and answers every access at once with
  ``apb_pslverr`` and read data 0 until the reset ends.
- ``presetn`` clears only the bridge's ``pclk`` half. The registers and all ``clk``-side state keep their
  values, and the ``clk`` half finishes an access in flight on its own. An access cut by ``presetn`` may or may
  not have taken effect.

Progress restore. A finished reference never receives progress again, so after ``rst_n`` its slot would read 0
rows and its pieces would wait for ever. Software therefore restores every live slot by writing
``SLOT_PROGRESS`` (rows and generation), together with ``CONFIG`` and the slot registers, which ``rst_n`` also
clears. A strobe from the port after ``rst_n`` sets the slot's ``UPDATED`` flag, and from then on a restore of
that slot sets only the generation, so a restore can never overwrite a newer count and hang the window. A
strobe of the slot in the cycle in which the restore would apply drops the whole restore. Software reads
``SLOT_PROGRESS`` back, writes it again until the generation read back is the one written, and gives the parser
that generation before it resumes.

Slot restart and generation. A strobe with ``prog_rows = 0`` starts a new picture in the slot and toggles its
generation. The generation is part of every line tag and every window entry, and descriptors carry the
generation that they expect. A descriptor may run one picture ahead of its slot: its pieces miss every line of
the previous picture, and they wait, without fetching, until the restart makes the generations equal and
progress covers them. Lines of the previous generation are dropped from lookup at the restart, and a fill that
arrives for one of them leaves it INVALID. Pieces of the previous generation still in the window at the restart
are released as they are, with ``ip_info.error`` on their beats and ``STATUS.STALE`` set.

Clock gating and scan
---------------------

Clock gates are explicit in the RTL, behind ``rfs_clock_gate`` (an ICGx1 with its test enable on ``scan_en``).
There is one gate per register group with a common load enable: each window entry, each miss slot, each
aligner slice, and the footprint and splitter stages. Groups that hold control state include the inverted reset
in their enable, so a synchronous reset clears them while their clock is gated.

In the layout every gate sits at leaf level and drives one leaf cluster directly. A group larger than one
cluster, such as a 215-bit window entry, gets one cloned gate for each cluster of about twelve flops. The trunk
therefore ends at gate and leaf-buffer inputs, and every sink has the same depth.

Scan uses 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to 14 hold the ``clk`` flops and chain 15
the ``pclk`` flops, so no chain mixes clocks. Scan flops are swapped in and the chains are stitched by location
after global placement. Each ``scan_out`` is the chain tail ANDed with ``test_mode``, so it is 0 in
``func``. Shift runs at 100 MHz on both clocks. A scan shift simulation through every chain checks the stitched
netlist, and the chain lengths are given in the run record.

Floorplan
---------

The floorplan follows the data flow: fills come down from the north edge into the data banks, lines leave the
banks east to the interpolator, and descriptors and progress enter from the west. Coordinates below are for the
fixed outline, x east and y north from the die's origin. The floorplan script derives them from the outline and
the bands, anchoring each region to the edge or band named in the table.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Anchor
   * - North strip: read-data skid buffer, fill registers
     - 2 to 234
     - 142 to 157
     - north edge, 15 um tall
   * - Miss engine, in the strip under the ``axi_ar`` pins
     - 46 to 103
     - 142 to 157
     - north edge
   * - Data banks, 2 x 2 array of facing pairs
     - 103 to 196
     - 48 to 142
     - below the strip, the west column's channel ending west of the band at ``9W / 16``
   * - Aligner slices
     - 196 to 234
     - 48 to 142
     - east edge, beside their pairs
   * - Tag banks, 2 x 2 cluster
     - 50 to 68
     - 71 to 96
     - one halo west of the band at ``5W / 16``

The window sits in the centre between the tag cluster and the data array. The footprint unit and splitter lie
along the west edge beside the ``pu_`` pins, with the progress table beside the ``prog_`` pins, and the
registers and APB bridge in the south-west. Their extents come from placement.

- A data pair is one bank mirrored (pins east), a channel of about 9 um, and one bank unmirrored (pins west),
  42.4 um wide in all. Pair ``r`` holds banks ``2r`` and ``2r + 1``. P0 and P2 form the west column, P1 and P3
  the east column.
- ``axi_rdata[127:0]`` pins sit on the north edge over the west column and ``axi_rdata[255:128]`` over the east
  column, one per track across each column's width. Beat data goes to banks 0, 1, 4 and 5 from the low half and
  2, 3, 6 and 7 from the high half, so each half of the bus only feeds its own column. Fill data is registered in
  the strip and runs straight down the channels on vertical layers.
- Each channel must lie clear of the reserved bands so that its vertical fill wiring keeps M7 and its rows can
  be fed from straps outside the bands. The array is placed so that the west column's channel ends 0.5 um west
  of the band centred at ``9W / 16``. The east column's channel then lies between the bands at ``11W / 16`` and
  ``13W / 16``, and those two bands cross banks 2, 3, 6 and 7, whose M4 supply pins carry the supply under them.
- ``ip_data`` pins on the east edge are ordered to match the slices. Read data of the west column crosses the
  east column on M6 over the macros and is registered at the channel exit.
- The tag banks face a shared channel. Every macro has a halo for pin access and power straps.
- One site of padding on each side of every flop, clock gate and cell with five or more signal pins is set
  before each legalization.

Pins follow the interface edges: AXI on the north, descriptor and progress on the west, interpolator on the
east, APB, clock, reset and scan on the south, with ``clk`` at the middle of the south edge.

Clock tree
----------

One tree serves every ``clk`` sink, the twelve macro clock pins included, since a separate macro tree would add
its own insertion delay and skew. The trunk runs from the ``clk`` pin to the last buffer or clock gate ahead of
each leaf cluster, on M6 (horizontal) and M7 (vertical) only.

- From the pin at ``x = W / 2``, an M7 segment runs north to the centre of the core.
- The trunk then forms an H-tree, with M6 branches and M7 branches on the lines ``x = j W / 8``, which lie
  halfway between reserved bands. The vertical levels stop at that spacing, and the remaining spread to the leaf
  clusters runs horizontally on M6.
- Leaf gates and leaf buffers sit at their clusters, and leaf nets use M2 to M5.

The per-net layer restriction must be shown to work on the first placed design. The project's clock script
measures insertion delay and skew at every flop and macro clock pin, at every corner and mode on the final
layout, and, where the constraints set a clock-path transition limit, the slew at every pin of the tree; ``make
signoff`` fails on any of them over the specification's limits. Its figures are recorded in the run record of
each routed run.

As built (``flow/scripts/cts.tcl``, second full pass):

- The H-tree on the lines ``x = j W / 8`` is not drawn by script. The tree builder buffers the trunk from the
  ``clk`` pin to the leaf gates and leaf buffers (303 buffers, at least six levels), and routing gives the trunk
  nets a global pass of their own on M6 and M7.
- The trunk is then routed in detail alone, with M2 to M5 blocked outside 0.25 um around its cells and ports,
  and the other nets are routed around its wires.
- Every clock gate is an ICGx2, cloned so that each copy drives one leaf cluster of at most 7 fF of pins and
  estimated wire, or 20 flops; flops without a gate get BUFx2 leaf buffers by the same rule, and each macro
  clock pin a BUFx12f of its own.
- A tree net over 35 fF is cut, with a copy of its buffer for each further part, so that clock-pin slew stays
  under the 60 ps that sign-off allows at the typical corner.
- Leaves whose sinks arrive more than 40 ps before the latest get a BUFx2 ahead of them, up to four in a row.
- Trunk cells are moved clear of the reserved bands before each legalization.

With ``SPACED_TRUNK = 1``, the default since the sixth full pass signed off, the tree stage also spaces the trunk cells, so that the trunk pass can reach every
trunk pin by a via stack and never join two cells below M6.

- A leaf gate or leaf buffer stays within 2 um of the place that the tree gave it, and a delay buffer within
  3 um of its leaf. Tree buffers, split copies and dummy loads move around them, up to 30 um.
- Cells of one net keep more than 1 um apart. A leaf or delay buffer that finds no such site takes one 0.65 um
  away, or one where its pins keep 0.6 um in x from those of its net, so that the 0.3 um pin windows of the trunk
  pass cannot meet.
- No trunk pin lies within 0.15 um of an M5 strap. Cells of different nets are not kept apart
  (``TRUNK_CROSS_NET = 0``), since on one placement the repair passes cleared the trunk without that rule.
- A leaf whose net the move took over the 7 fF cluster budget is sized up (ICGx3, BUFx3), and leaves are
  balanced after the last move, each round of delay buffers spaced before the next round reads the arrivals.
- After the trunk pass, up to ten repair passes route again each trunk net that still has wire below M6, with
  windows around its own pins only. Nets whose windows come within 1 um of each other go in different passes.
- Every later detailed route holds the trunk's wires as obstructions and checks that they are unchanged.

Clock budgets
~~~~~~~~~~~~~

The spaced trunk is judged against budgets that keep margin to the limits, at the tree stage on placement
estimates (the stage fails on a miss) and after routing on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Budget
     - Limit
     - Limit set by
   * - Clock-pin slew at flop and SRAM clock pins
     - TT
     - 55 ps
     - 60 ps
     - sign-off
   * - Skew over flop and SRAM clock pins of ``clk``
     - SS
     - 60 ps
     - 80 ps
     - specification
   * - Insertion delay to the latest of those pins
     - SS
     - 320 ps
     - 350 ps
     - specification

After routing, the clock ECO stage reads each leaf's extracted figures. A leaf over the slew budget, or one
that arrives later than the insertion budget or than the earliest leaf plus the skew budget, is sized up. A leaf
that arrives earlier than the skew budget allows gets a BUFx2 ahead of it. The changed trunk nets are routed
again with the rest of the trunk held. Whether or not a leaf changed, any trunk net left with wire below M6 is
then routed again alone, with the wires around it held, and the rule audit reads the result.

Power grid
----------

- Rails on M1 and M2 along the rows.
- Vertical M5 straps over the logic and over every macro, whose supply pins are M4 stripes.
- M8 horizontal and M9 vertical straps, with the block's supply pins on M9.
- M5 joins M8 by stacked vias placed outside the reserved bands.
- M6 and M7 carry no straps, to leave them to the clock trunk and the wide buses.

As built (``flow/scripts/floorplan.tcl``):

- M5 straps, 0.12 um wide in pairs at a 5.4 um pitch, stand in each gap between bands, centred in it. Every
  strap that joins M8 lies at least 0.3 um outside a band, so no stacked via or its pads reach into one.
- Each band has one strap pair over its centre, fed only through the M1 and M2 rails. It is drawn as a copy of
  the nearest full-height pair west of the band with its rail vias, and left out over macro halos.
- Each bank has a grid of its own, with straps at a 2.7 um pitch over its free width, so that no bank strap in a
  band joins M8 either. The M4 supply pins run across the bank under the band. Bank straps are 0.408 um wide,
  the widest M5 allows, so that each of their stacks has five columns of cuts.
- M8 and M9 straps are 1.6 um wide at a 10.8 um pitch.
- A stack from M5 to M8 has six rows of cuts at an 80 nm pitch, which keeps its M6 and M7 pads 454 nm tall
  under the 1.6 um M8 strap (M6 allows 640 nm) and the V6 and V7 cuts 45 nm apart. A bank strap's stack is
  408 nm wide (M7 allows 640 nm).

Static IR drop must stay within 3% on each rail. The limit assumes 5 mW per data bank and 2 mW per tag bank.
Sign-off adds these figures to each bank's own Liberty power on the workload run's activity (about 2.3 mW), so
it loads the grid with 7.3 mW per data bank and 4.3 mW per tag bank, and with the logic power of the final
netlist. The drop on each rail is recorded in the run record of each routed run, and a new grid is first
estimated with ``flow/scripts/grid_estimate.tcl`` under the last routed design's placement and power.

Layer rules and the rule audit
------------------------------

- Signals and clocks use M1 to M7, and M8 and M9 carry power only.
- The clock trunk uses M6 and M7 only.
- Every flop, clock gate and cell with five or more signal pins has one site of padding on each side.
- The eight reserved M7 bands are routing obstructions for every net, supply nets included.

A rule-audit script reads the routed database and reports three counts: trunk wire below M6, listed instances
without padding, and block wire in the reserved bands. Each must be zero, and the audit fails when a count is
missing or cannot be read. The audit is accepted once it has been seen to fail on a database with each kind of
fault planted. Its report is part of the hand-off.

Pin access. A trunk pin sits on a cell's M1 or M2 shape, so every trunk net must leave M6 at its pins. The
audit reads such access as a segment below M6 that lies wholly within 0.5 um of a cell or port on the same net,
the room of a via stack and its landing pads with one track of jog, and lists those segments apart. Any other
trunk wire below M6 counts against the rule. The allowance is not widened to make a run pass.

Threshold voltages
------------------

LVT is the main flavour, used for flops, clock buffers and clock gates. SLVT is allowed on at most 25% of
instances, on critical paths. RVT is not used. The SLVT share is counted on the final netlist and recorded in
the run record and the README.

Spare cells
-----------

Revision B carries spare cells, so that a later fix can be made in metal only. They are placed in groups
on a regular grid over the standard-cell area, with extra groups at the mouth of each bank channel, and are
created after global placement, before scan stitching, repair and legalization. A script computes the plan
from the floorplan alone (core, rows, macros and taps), so the spare stage and the spare check compute the
same places.

Group mix. ECO 1 mapped its two counters to 371 cells: 66 flops and 305 gates, of which 126 were in the
AND and NAND family (AND3, NAND2, AND4), 68 OR and NOR (OR2 to OR5, NOR2), 73 AND-OR and OR-AND (OAI21,
OA21, AOI21) and 38 inverters. A group of twelve keeps that share of flops and covers each family:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Inputs tied to
     - Use
   * - ``SDFHx1``
     - 2
     - low (D)
     - a register, already in a ``clk`` chain
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - high, low
     - any AND or OR term with the inverter
   * - ``XOR2x1``
     - 2
     - low
     - sum and compare bits, which ECO 1 built from four gates a bit
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - high
     - the 21 and 22 forms, with an input tied
   * - ``INVx1``, ``BUFx2``
     - 1 each
     - high, low
     - polarity, drive and hold delay
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 
     - the group's own ties, with 13 and 11 loads

Only sizes that the flow may use are taken (no ``xp`` sizes), all LVT, so the SLVT share barely moves. Gates
and tie cells are ``dont_touch``, and their outputs are left open. The flops are left free: the tree builder
must be able to cluster them (a ``dont_touch`` sink stops it), so each one is a sink of the ungated ``clk``
tree with its D tied low, and it is stitched into the nearest ``clk`` chain like any other flop. A group is
laid in three rows, 2.59 x 0.81 um with the padding of its flops and 22 gates, so that it also fits the
3.6 um of rows between the two bank columns.

Reach and pitch. Every register outside the bank channels must lie within about 15 um of a group's centre.
With 1 um kept for a group's shift off a tap or out of a keep-out, a grid cell's half-diagonal must be at most
14 um. The fewest cells that meet it on the 231.66 x 154.44 um core are 12 columns by 8 rows at 19.30 um, a
half-diagonal of 13.65 um. A grid point whose group has no legal place within 8 um of it (inside the data
array or the tag cluster) is left out, as is one that would stand within a third of a pitch of a group
already planned.

Channels. A bank channel is the gap of at most 10 um between two banks whose pins face each other: the four
data-pair channels (9 x 42 um) and the tag cluster's channel (6 x 24 um). Their rows are 2.16 um from the
banks on both sides and more than 20 um from the nearest grid group, so each channel gets a group centred on
each of its two ends, half in the channel's rows and half past them. A register in a channel must lie within
half the channel's length of a group, taken from the centre of the channel's end, which is hypot(21, 4.5) =
21.5 um for the data pairs.

Count. The plan has 92 groups, 82 on the grid and 10 at the channel mouths: 1,104 spare cells (184 flops and
920 gates) and 184 tie cells, 1,288 instances. That is 1.1% of the synthesized cells, 177 um2 of area and half
a point of utilization. The 184 flops are new ``clk`` sinks spread over the die, inside the clock budgets.
The synthesized count stays the size figure, since spares are added later.

Supplies. Cells created after the floorplan get VDD and VSS from the finish stage's ``global_connect``, which
passes over ``dont_touch`` cells, so each spare is joined to both supply nets as it is created, before
``dont_touch`` is set.

Own edits. The flow's scripts that edit the database through odb pass over spares. odb refuses to edit a
``dont_touch`` cell, so a sweep that reached one would stop the stage. The scan restitch after the tree
removes only the buffers of the old scan hops, and scan stitching leaves the spare tie cells alone.
