Protocol models
===============

The rules by which the tag store, reorder window, miss engine and progress table share lines, miss slots and
progress were model-checked with rumur before their RTL was written. There are two Murphi models in
``model/murphi``. ``make model`` runs both, and then runs each once with one rule broken. It fails when a model
reports an error, when rumur is missing, when a run takes longer than five minutes, or when the broken copy
passes. It runs outside CI.

Both models check the same properties:

- Ownership. The pin count of a line equals the number of pieces that hold it, a line with a fill outstanding
  has exactly one miss slot and a miss slot serves one line, and a key is held in one way only.
- Data. No line is read from memory before progress covers it, except for a piece that a restart released. A
  beat without ``error`` carries the final samples of the picture that its descriptor named. No piece issues
  while one of its lines is still missing.
- Order. The window picks the oldest entry whose registered ready bit is set, and that bit is only set for a
  piece that is ready.
- Deadlock. From every state, every piece can still issue once progress completes (a rumur ``liveness``
  property). Restarts and the reset can empty the window on their own, so the property is required in the
  states where the model has used them all.

Messages model
--------------

``rfs_messages.m`` treats each message as one atomic step: allocate, lookup, fetch request, read request,
read data beats in any order of IDs, issue with release, progress update, slot restart, reset and the APB
restore, alone or with a strobe of its slot in the same cycle. The lookup pipeline and its bypasses are left to
the second model, which shows that the pipeline behaves like these atomic steps. A producer model holds the
true picture number and row count of the slot, so the data check is made against what memory really holds,
and not against the block's progress table.
A message that the receiving state does not expect (a fill for a line that is not filling, a release of an
unpinned line, a lookup for an entry that is not building) is an assertion failure.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Tag store
     - one set of two ways, so every line collides
   * - Window
     - two entries, one line a piece
   * - Miss engine
     - two slots, two beats a read, error response on either beat
   * - Lines
     - a top line and the picture's bottom line, in two generations
   * - Progress
     - one slot, a picture of two CTU rows, two restarts, one ``rst_n``
   * - Descriptors
     - the slot's current picture or the next one

It leaves out a second slot, pieces of more than one line, counts that go down, and a restart strobe between
``rst_n`` and the restore (see the decisions below).

Lookup pipeline model
---------------------

``rfs_lookup.m`` has one rule, a clock cycle, with the inputs of that cycle as parameters: a new piece, a
progress strobe or restart, and one AXI action (an address accepted or a read beat, good or in error). Each
stage reads the state at the start of the cycle and writes the next state, as the registers do. It holds all
the tables: the tag SRAM word of two ways with its pending write, the line state flops with pins and
generation, the window entries with needs-fill, met, stale and error bits, the age matrix and registered
ready bits, the miss slots and the progress table. The stages follow the latency budget:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Allocate
     - entry taken, ``met`` from the progress table in that cycle, and a piece of the previous generation
       released by a restart in that cycle (progress-event bypass)
   * - Lookup read
     - SRAM word read, unless a tag write holds the port in that cycle
   * - Compare
     - both ways compared with the word, the pending write overriding it (tag-write bypass); a fill in this
       cycle counts as a hit (fill bypass into the lookup); victim chosen, pin taken, tag write issued, or a
       stall when no way is free
   * - Result
     - entry written, a fill in this cycle clearing the needs-fill bit (fill bypass into the entry write)
   * - Ready
     - ready bit registered
   * - Pick and issue
     - oldest ready entry picked, its line read and released in the next cycle

The stalls are the ones that the design states: a compare with no free way, a lookup read behind a tag
write, a fetch with no free miss slot. It leaves out pieces of more than one line and row, the output credits
and the fill's priority over reads (both only delay an issue), ``rst_n`` and the restore (covered by the
messages model), and a second restart.

Results
-------

Both runs used two threads on this machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
     - Result
   * - ``rfs_messages.m``
     - 4,128,440
     - 23,936,702
     - 86 s
     - 229 MB
     - no error
   * - ``rfs_lookup.m``
     - 347,563
     - 3,558,502
     - 53 s
     - 19 MB
     - no error

Each rule that the models can switch off was switched off in turn, and each such run failed:

.. list-table::
   :header-rows: 1

   * - Model
     - Rule switched off
     - States
     - Failure
   * - messages
     - ``clamp_bottom``
     - 420,019
     - liveness: a piece at the bottom of the picture waits for a CTU row that never comes
   * - lookup
     - ``fill_bypass_lookup``
     - 370,095
     - liveness: a piece misses the fill of its line and waits forever
   * - lookup
     - ``fill_bypass_write``
     - 369,675
     - liveness: as above, for the fill in the entry-write cycle
   * - lookup
     - ``fill_error_bypass``
     - 30,228
     - errored samples delivered without ``error``
   * - lookup
     - ``progress_bypass``
     - 2,650
     - a piece of the previous generation allocated in the restart cycle keeps ``met``
       from the old table and reads its line for the new picture
   * - lookup
     - ``tag_bypass``
     - 694
     - the second of two back-to-back allocations in one set writes back the stale half of the SRAM word
   * - lookup
     - ``stall_merge``
     - 13,074
     - as above, after a compare that stalled
   * - lookup
     - ``fetch_hold``
     - 99
     - a line is read in the restart cycle for a piece of the previous picture
   * - lookup
     - ``clamp_bottom``
     - 44,653
     - liveness, as in the messages model

``make model`` repeats the ``clamp_bottom`` run on the messages model and the ``fill_bypass_write`` run on the
lookup model.

Counterexamples
---------------

The first version of each model followed the rules as first written for the units. The counterexamples below came from
those versions, and each is written as a bench test. The first four can be reproduced in the messages model by
setting ``restore_sets_gen``, ``drop_filling``, ``stale_met_sticky`` and ``reclaim_waiting`` to false and
``stale_fetch`` to true, and the last three in the lookup model by setting ``fill_error_bypass``,
``fetch_hold`` or ``stall_merge`` to false. The slot in each test is slot 3, and "covered" means
that slot 3's count covers the piece.

1. **A progress write after a strobe left the wrong generation.** Slot 3 was in generation 1. After
   ``rst_n`` a strobe arrived before the software restore, set ``UPDATED``, and the restore was dropped, so
   the slot stayed in generation 0. A descriptor for the next picture (generation 0) was then taken as
   covered and its line was read before that picture existed.
   Test: restart slot 3 once and raise its count to 4, pulse ``rst_n``, send a strobe of 2 rows for slot 3,
   then write ``SLOT_PROGRESS`` for slot 3 with 4 rows and generation 1. Expect a read-back of 2 rows,
   generation 1 and ``UPDATED`` set. A unit of generation 1 needing 2 rows must then complete without
   ``error``, and a unit of generation 0 must cause no AXI read until the next restart of slot 3.

2. **A line in flight survived a restart.** A piece of generation 0 missed line L and its read was
   outstanding when slot 3 was restarted. A piece of the next picture, also generation 0 in a one-bit
   generation, found L still filling with a matching tag, shared the read, and later issued the old
   picture's samples without ``error``.
   Test: send unit A (generation 0, covered) and hold the read data for its line L. Restart slot 3, send
   unit B (generation 0, the next picture) whose footprint contains L, then return A's data. Expect A's
   beats with ``error`` and ``STATUS.STALE``. Restart slot 3 again and raise the count to cover B. Expect
   a new AXI read of L's address before B's beats, and B's beats without ``error`` and with that read's
   data.

3. **A released piece fetched a line of the next picture.** A piece of generation 0 waited for progress and
   had allocated line L but not read it. A restart released it, and a piece of the next picture (generation
   0) then found L and shared it. The released piece read L at once, before any progress of that picture.
   Test: with slot 3's count at 0, send unit A (generation 0). Restart slot 3 and send unit B (generation 0)
   sharing a line with A. Expect A's beats with ``error`` and no AXI read for any of A's lines. Expect no
   read of the shared line until slot 3 is restarted again and B is covered, and then B's beats without
   ``error``.

4. **A released piece was held again by the next update.** The restart set ``met`` for the released piece,
   and the next progress update of the slot recomputed ``met`` from the generation and cleared it, so the
   piece never issued.
   Test: send a unit of slot 3 that waits for progress, restart slot 3, then send a strobe of 1 row. Expect
   every beat of the unit, with ``error``, within 200 cycles of the restart.

5. **The fill bypass into a lookup lost the error.** A lookup compared in the cycle of a fill with an error
   response, took the line as a hit, and the piece issued the errored samples without ``error``.
   Test: send two covered units that share line L, hold L's read data, and return its last beat with
   ``axi_rresp`` = 2. Sweep that beat over the ten cycles around the second unit's lookup. Expect ``error``
   on L's beat in both units at every offset, and ``AXI_ERRORS`` = 1.

6. **A fetch in the restart cycle escaped the restart.** The fetch scheduler uses the registered ``met``, so
   a fetch could leave in the cycle of the restart event. The restart did not see the line as filling, the
   fill then left it valid under the old generation, and with a one-bit generation the picture after next
   could hit it.
   Test: send a covered unit that misses line L, and sweep a restart of slot 3 over the ten cycles around
   the read request for L. Expect the unit's beats with ``error`` whenever the restart came before its
   issue. Restart slot 3 again, cover it, and send a unit of the same generation with L. Expect a new AXI
   read of L.

7. **A stalled compare wrote back a stale tag.** A row that found no free way stalled in compare while the
   tag write of the row ahead was pending. The write finished, the stalled row kept its old read word, and
   when a way freed it wrote the whole SRAM word with the other way's old tag, so a line that was waiting for
   its fill lost its tag.
   Test: pin both ways of one set with two units that wait for progress, then send two units whose lines fall
   in that set back to back, and cover the first two. Expect every unit's beats to carry its own tiles (a
   data pattern unique to each address) and ``MISS_LINES`` to count each distinct line once.

The bottom-of-picture clamp (``clamp_bottom``) and the three bypasses came from the design review and were
confirmed by the broken-rule runs above.

Decisions
---------

These decisions were needed for the models to pass, and they go into the specification.

- A progress write sets the generation even when ``UPDATED`` is set, and sets the count only while it is 0.
  A strobe of the slot in the cycle in which the write would apply drops the whole write, generation
  included. The read-back shows it, and software writes again. Software restores a slot before that slot's
  next restart after ``rst_n``. A restart that comes first makes the generation wrong, because a one-bit
  toggle cannot be restored from an unknown start.
- A restart removes every line of the slot whose generation differs from the new one from lookup. Valid lines
  become invalid, and filling lines become filling-dropped, which no lookup matches and which the fill leaves
  invalid. Lines that were allocated but never read stay as they are, because their data has not been read.
- A piece released by a restart fetches nothing. It issues at once, with ``error``, reading whatever its line
  indices hold. Its ready bit ignores its needs-fill bits, and the fetch scheduler skips it. This replaces the
  specification's sentence that a released piece's missing lines are fetched.
- A released piece stays released. Later progress updates of the slot do not recompute its ``met``.
- A line with no pins that was never read can be replaced like an invalid one. Without this, lines left by
  released pieces fill a set and the splitter stalls for ever.
- A lookup that compares in the cycle of a fill with an error response takes the line as absent, so its row
  allocates a new line and fetches it again. This serves the same purpose as carrying the error through the
  bypass and needs no new signal between the tag store and the window.
- A fetch that leaves in the cycle of a restart event is checked against the new generation in the tag store,
  and its line is dropped from lookup, so the fill leaves it invalid.
- A row that stalls in compare keeps its read word with the pending tag write merged into it.
- A piece of the previous generation is stale when its entry is allocated in the restart event's cycle or
  earlier, and is taken as the next picture when it is allocated later. At the ports this releases a piece
  allocated no later than two cycles after the restart strobe, and a unit's first piece is allocated four
  cycles after its accept at the earliest. With a one-bit generation, a descriptor one picture behind its slot
  cannot be told from one that is one ahead.
- The fill sets a line valid only when its generation matches the progress table in the fill cycle, which
  already shows a restart of that cycle.
- The picked entry's registered ready bit is cleared when it is picked, so it is not picked twice.
