Logbook-RFS design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases through it, and
then fixed. Rows 1 to 14 come from that review. Rows 15 to 19 come from a second reading of the fixed plan, and
each of them held. Rows 20 and 21 come from the review of functional ECO 1 (the stall counters), a reading of
the requirements and the whole plan for faults of the ECO. Rows 22 to 26 come from the review of revision B
(ECO 1 merged and spare cells), a reading of the requirements, the whole plan and the flow's scripts for faults
of the revision. Rows 27 to 29 are defects of release 2.0's RTL found by running concrete cases at the ports,
and row 30 is the specification's sustained rate, which the design does not meet. Every fix is part of the Logbook-RFS plan and the Logbook-RFS interface as they now stand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A first piece of 4 x 4 tiles takes four lookup cycles, and the channel-exit register was not counted. A
       16 x 16 luma unit at 1:1 reached ``ip_valid`` at cycle 15, the limit itself.
     - serious
     - The first piece of every unit is one tile row, and the latency table counts every register. The first
       beat now leaves in cycle 13.
     - Bench run ``test=workload``: ``FIGURE hit_latency_cycles`` over all-hit 16 x 16 units at 1:1 and 2:1,
       bound to 15 cycles by the locked goal.
   * - 2
     - Piece B finds line L filling. L's last beat lands before B's entry is written, the miss slot frees, and B
       waits for ever for a fill that has passed. A last progress update in the insert cycle is lost the same way.
     - serious
     - Fills and progress updates are bypassed into every piece between lookup and entry write.
     - Lookup-pipeline model. Bench run ``test=hazards``: two units sharing lines with the fill released 0 to 15
       cycles after the second unit's accept, and the last progress update 0 to 15 cycles after accept.
   * - 3
     - With 32 x 32 CTUs a 4320-row reference has 135 CTU rows. A piece at its bottom, plus the filter margin,
       needs row 136, which never comes, and the window fills.
     - serious
     - The required row is clamped to the reference picture's last row, for fetch and issue alike.
     - Bench run ``test=hazards``: picture height a multiple of the CTU size, units along its bottom.
   * - 4
     - After ``rst_n`` alone the table reads 0 for a finished reference that never sends progress again, and
       every piece of its slot waits.
     - serious
     - Each slot's progress can be written over APB, and software restores every live slot after ``rst_n``.
     - Bench run ``test=reset_clk``: ``rst_n`` alone in mid-traffic, restore, traffic resumes.
   * - 5
     - ``rst_n`` falls in a cycle with ``pu_valid`` and ``pu_ready`` high. The parser sees a transfer at the next
       edge while the descriptor register resets. ``axi_rready`` does the same, and ``axi_arvalid`` stays high
       into reset against the AXI rule.
     - serious
     - ``pu_ready``, ``axi_arvalid``, ``axi_rready`` and ``ip_valid`` are ANDed after their registers with the
       ``clk`` reset synchronizer output, ``apb_pready`` with the ``pclk`` one (see also row 15).
     - Bench runs ``test=reset_clk`` and ``test=reset_apb``: each reset asserted with a handshake pending on
       every port, no transfer completes.
   * - 6
     - ``scan_en`` was held constant in both modes, so its tree to the scan flops and gate test pins was timed in
       neither.
     - serious
     - ``shift`` holds only ``test_mode`` at 1, and ``scan_en`` is a timed input on ``clk`` and ``pclk``.
     - Sign-off timing in mode ``shift``.
   * - 7
     - One ICGx1 driving a 215-flop window entry loads about 99 fF against a 46 fF limit and passes the 60 ps
       clock slew near 12 flops. Buffers below it would be trunk nets off M6 and M7, and many such gates raise
       skew.
     - serious
     - Gates sit at leaf level, one per leaf cluster, cloned where a group outgrows a cluster, so every sink has
       the same depth.
     - Clock script: insertion, skew and slew at every sink and tree pin, macros included. Rule audit.
   * - 8
     - The cell ceiling of 100,000 admits 150,000 synthesized cells against a 50,000-cell design.
     - serious, not adopted
     - The ceiling only catches synthesis blow-up, and synthesis settings alone move the count by half. The size
       is met by setting ``WINDOW_DEPTH``.
     - README: cell count of the first synthesis against 50,000.
   * - 9
     - The limits hold no goal for insertion delay or skew, and sign-off's clock figures count only registers,
       not macro clock pins.
     - serious, not adopted
     - The project's clock script measures every sink at every corner and mode, and ``make signoff`` fails on it.
     - Clock script in ``make signoff``.
   * - 10
     - Cb and Cr of one position shared a set, and pieces four tile rows apart shared all sixteen sets. A 16 x 16
       unit at 2:1 stalled the splitter for about 130 cycles.
     - minor
     - Word ``{row[1:0], col[4:2] ^ row[4:2] ^ {plane, 0}}``, still sixteen distinct sets a piece.
     - Bench run ``test=workload``: a z-order quad and a 16 x 16 unit at 2:1, 1000 lines per 1000 cycles each.
   * - 11
     - At 2:1 with phase 7 the last beat of a column group needs the next tile column, which lay in another
       piece.
     - minor
     - Column groups advance by three tiles where the phase is not zero, and ``ip_info`` marks the partial beat.
     - Bench run ``test=vectors``: 2:1 units at phase 7 and at every other phase, against the reference model.
   * - 12
     - A line with an error response became valid, and later hits read bad samples with nothing counted.
     - minor
     - The data goes to the waiting pieces with ``error`` set, the error is counted, and the line is left
       invalid.
     - Bench run ``test=errors``: error responses on either beat, then a second unit on the same line.
   * - 13
     - The miss engine could not sit in the north centre, which lies on a data bank, and 128 ``axi_rdata`` pins
       do not fit a 9 um channel.
     - minor
     - A 15 um north strip holds the fill registers and the miss engine, and the data pins spread over each
       column's width, placed by script.
     - Floorplan check in CI, placed layout picture.
   * - 14
     - The scale product was taken of the position without the motion vector.
     - minor
     - The motion vector is added in cycle 1, ahead of the product.
     - Bench run ``test=vectors``: footprints at 2:1, 1:1, 1:2 and 1:8 from the reference model.
   * - 15
     - A reset asserted asynchronously reaches the synchronous resets of running logic at any point of a cycle.
       One side of a transfer, or a transfer between clocks, is reset and the other is not.
     - serious
     - Both edges of each reset are synchronized, in flops without asynchronous clear, and the ports are gated
       from the last synchronizer flop.
     - Bench runs ``test=reset_clk``, ``test=reset_apb`` and ``test=reset_sweep``: each reset alone and both
       together at minimum length, from a random start state and in each cycle of an APB write, resets falling
       20 to 90 ps before a handshake edge. Four-state simulation after reset.
   * - 16
     - A descriptor that refers to a slot's next picture arrives before the slot's restart, hits lines of the
       previous picture and fetches its samples.
     - serious
     - Each slot has a generation bit, carried by descriptors, toggled by each restart and part of the line tag.
       Pieces wait until the generation matches.
     - Message model (restart). Bench run ``test=restart``: descriptors of the next generation ahead of the
       restart with the previous picture cached, data checked against the new picture.
   * - 17
     - A line could be cached before all its rows were final. A chroma piece whose bottom row is counted in
       chroma rows, or taken from the top of its lowest tile, needs too few CTU rows and fetches early.
     - serious
     - The bottom row is the last row of the piece's lowest tile, in luma rows for chroma, before the margin,
       and fetch and issue use the same figure.
     - Bench run ``test=hazards``: 128-row CTUs with a margin of 4, a chroma piece over rows 60 to 63 held past
       one CTU row. Every run: the memory model flags any read of a row not yet final.
   * - 18
     - A progress restore over APB after ``rst_n`` lands after a newer port update, sets the slot back, and the
       window hangs.
     - serious
     - A per-slot ``UPDATED`` flag is set by any port update since reset, and a progress write leaves the rows
       alone while it is set. The write sets the generation, which the block cannot know after ``rst_n``,
       and a strobe of the slot in the same cycle drops the whole write, which the read-back shows (found
       by the message model).
     - Bench run ``test=restore_race``: the final update at 24 offsets around the restore write, read-back and
       traffic checked.
   * - 19
     - Pieces waiting for progress held every miss slot, so ready pieces behind them could not fetch.
     - serious
     - A miss slot is taken only when progress allows the read. Until then the line is WAIT in the line state
       and needs-fill in the entry, and later lookups go on.
     - Lookup-pipeline model. Bench run ``test=hazards``: about 90 missed lines waiting for progress, and a later
       unit of a finished picture that misses one line.
   * - 20
     - The 66 new flops (two 32-bit counters and their two event registers) are the load of five or six leaf
       clusters at about twelve flops a leaf within the 60 ps slew limit. Hung on the leaves near the registers'
       unit, they push those leaves over their slew budget and delay every existing sink on them. The plan had
       left no leaf driver that the ECO could add, and a leaf driver upsized in place needs sites that placement
       keeps.
     - serious
     - The ECO adds six leaf buffers of its own, each a copy of the nearest ungated leaf buffer and fed from that
       buffer's net of the last trunk level, so that every sink keeps its depth. Each new trunk stub runs on M6
       and M7, routed alone with the trunk's wires held, and the existing trunk wires are compared before and
       after. The repair stage sizes a new leaf buffer up in place, into free sites only and with the same input
       pin, where its clock-pin slew at TT comes within 10% of the plan's 55 ps budget on extracted parasitics.
     - ECO 1's clock stage (the clock budgets on placement estimates), stub stage (trunk digest) and repair stage
       (leaf sizes at TT). On the ECO's final database: the project's clock report at SS and FF in both modes,
       the plan's clock budgets (``make eco1-clock-budgets`` at release 1.4's commit 03b604d), sign-off's clock-pin slew at every sink, and the
       rule audit.
   * - 21
     - Stitching the 66 new flops into the nearest one or two chains makes those the longest, lengthens every
       pattern's shift by that many cycles and changes the chain lengths that integration relies on.
     - minor
     - The new flops are spread over the ``clk`` chains that pass within 40 um of them, one at a time to the
       shortest, and the new lengths are stated in the integration notes.
     - The scan shift check on the ECO's final database, whose report gives every chain's length.
   * - 22
     - The tree stage ends with the scan restitch, whose last loop removed every buffer with no load, to clear
       the old scan hops' buffers. Every spare buffer's output is open, so each of them matched, and the first
       disconnect on a ``dont_touch`` spare raised ODB-0370 and ended the stage. Without ``dont_touch`` the loop
       would have deleted every spare buffer.
     - serious
     - The flow's own odb edits pass over spares. The restitch notes the buffers between each scan output and
       the next scan input before it stitches again and sweeps only those, and scan stitching leaves the spare
       tie cells alone.
     - Revision B's tree stage with spares (it notes 18 buffers on the old hops and removes none that carries a
       load), and the spare check on the final database, which finds every group's buffer in place.
   * - 23
     - Cells created after the floorplan get VDD and VSS only from the finish stage's ``global_connect``, which
       passes over ``dont_touch`` cells (ODB-0383). The spare gates would have reached the final database with
       their supply pins on no net, failing sign-off's grid check and likely LVS.
     - serious
     - Each spare is joined to VDD and VSS as it is created, before ``dont_touch`` is set.
     - The spare check (both supply pins of every spare on their nets), seen to fail on a spare with its VSS
       taken off (``tests/cases/spare_unpowered.tcl``); sign-off's grid and lvs checks on the final database.
   * - 24
     - Groups are kept out of halos and channels, yet the channel-exit registers and the bank input buffers lie
       in 9 um channels beside 42 um banks, over 20 um from any place a grid group may stand.
     - minor
     - A group is centred on each end of every bank channel, and the reach is bounded apart inside the
       channels (half the channel's length from the centre of its end) and outside them (15 um).
     - The spare check's reach figures on the final database.
   * - 25
     - The plan had the counters clock-gated like the rest. They add 0 or 1 every cycle and have no load
       enable, so a gate would need an RTL change beyond ECO 1's.
     - minor
     - The phrase is dropped: the counters are timed, hold-repaired and scanned like the rest, with no gate.
     - The merged RTL compared with ECO 1's patched copy (no difference), and sign-off's rtl and equiv checks on
       revision B's final netlist.
   * - 26
     - Spare flops created after scan stitching would stay out of the chains and leave CI's scan coverage
       short, and stitching removes tie cells that have no load.
     - minor
     - Spares are created after global placement and before stitching, and every group's tie-high and tie-low
       cell has loads (13 and 11).
     - CI's flow to placement with the floorplan check's scan coverage (every scan flop in a chain), and the
       spare check's tie loads.
   * - 27
     - A restart releases a piece whose fetch waits in the scheduler. The released line loses its last pin, is
       allocated to another key, and the late fetch fills that key's line with the old address's samples,
       delivered without ``error``.
     - serious
     - A held request keeps its entry and is dropped when the entry is released.
     - Bench run ``test=restart``: a restart with all 32 miss slots busy and fetches held, then units that
       reuse the released lines' sets. Every run: no read of a released piece's line after the release.
   * - 28
     - A read beat driven while its AR waits for ``axi_arready`` is taken as the line's first beat.
     - serious
     - A read is outstanding from the cycle after its address handshake.
     - Bench run ``test=errors``: one stray beat with the waiting AR's ID.
   * - 29
     - A missed line holds the bank reads back for two cycles, and a line fetched for one piece costs every
       later piece that shares it a request, so four-line pieces with one new line each run at one per six
       or eight cycles.
     - major
     - The first beat waits in a stage and the line is written in one cycle; a line found filling at lookup,
       or fetched for another entry, is marked requested.
     - Bench run ``test=workload``: two streams at 8, 48 and 96 cycles of latency, each at least one piece
       every five cycles, with reads and counters checked.
   * - 30
     - The specification's one four-line piece every four cycles at 96 cycles of latency with 24 entries.
     - major
     - None in this release. Four line reads and one fill write of the single-ported banks take five cycles,
       and the window holds a piece for the latency plus about 17 cycles (Logbook-RFS plan, Window depth).
       A fill buffer read in place of the banks, with or without a pick that favours freshly filled pieces,
       did not reach one piece every four cycles without starving older pieces, and put the design over the
       cell ceiling (Release 2.1 record, Attempts at one piece every four cycles). The goal stays open at 200
       pieces per 1000 cycles.
     - ``FIGURE miss_pieces_per_kcycle`` in the workload run, against the sign-off goal, which stays open;
       the same run holds both streams to the design's one piece every five cycles at 8, 48 and 96 cycles
       of latency, so that it fails if the rate drops.
