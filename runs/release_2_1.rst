Release 2.1
===========

Release 2.1 is revision B with three RTL defects mended. All three needed new logic, including 256 flops
for a fill stage, which is more than the spare groups hold (184 spare flops), so the change is a new run of
the whole flow from synthesis. It is not a metal-only ECO on release 2.0's database. Ports, pins, pin
order, outline, clocks, modes, constraints and every target are release 2.0's. The flow changed in one
place, the trunk spacing's margin to fixed cells (below).

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
   * - A restart could release a piece whose fetch was held in the scheduler. The late fetch then filled
       another key's line with the released line's samples, delivered without ``error``.
     - The scheduler's two stages kept a request after its entry was released. The line lost its last pin,
       was allocated to another key, and the tag store, which checks only the line's state, sent the old
       address into the new owner's line.
     - Each held request keeps its entry number and is dropped when that entry is stale or made stale in
       the same cycle (``rfs_window``).
   * - A read beat driven while its AR waited for ``axi_arready`` was taken as data.
     - A slot counted as outstanding from the cycle in which its AR was loaded into the output register.
     - A slot is outstanding from the cycle after the handshake. At the beat register that is one cycle
       later still, so a beat driven in or before the handshake cycle is dropped (``rfs_miss_engine``).
   * - Four-line pieces with one new line each ran at one piece per 6 cycles, or per 8 when their other
       lines were still in flight.
     - Each fill beat held the bank reads back, so a missed line cost two read cycles. A line fetched for
       one piece also cost every later piece that shared it a two-cycle request.
     - Every first beat waits in a one-line stage, and the second beat writes the whole line in one cycle
       (``rfs_data_store``). The tag store reports lines already filling at lookup, and a taken request
       marks its line as requested in every waiting entry, using the fill comparators (``rfs_tag_store``,
       ``rfs_window``).

The bench gained one test for each defect (restart, errors and workload runs). On the RTL before the mend,
``signoff run --only design,bench`` failed with these lines:

::

    restart:  BENCH FAIL AR for line 0a00050a00 of a piece that a restart released 341 cycles earlier
    errors:   BENCH FAIL ip_data differs (tag 8 plane 0 row 269 col 150), first word 2dd6 expected d6a2
    workload: BENCH FAIL miss stream A at 8 cycles of latency: 166 pieces per 1000 cycles, fewer than 200

On the mended RTL all twelve runs pass. Coverage passes, and so do mutants, at 26 of 30 (release 2.0: 29
of 30) and 20 of 20.

Sustained miss rate
-------------------

The workload run measures two streams of four-line pieces, each piece needing one line that no earlier
piece fetched, with the interpolator ready and memory answering in order after a fixed latency. In stream A
the other three lines were filled long before. Stream B is one stream of units a tile column apart, whose
older lines may still be in flight. Figures are pieces per 1000 cycles over a 1000-cycle window.

.. list-table::
   :header-rows: 1

   * - Latency (cycles)
     - A, before
     - B, before
     - A, after
     - B, after
   * - 8
     - 166
     - 166
     - 200
     - 200
   * - 48
     - 166
     - 125
     - 200
     - 200
   * - 96 (``FIGURE miss_pieces_per_kcycle``)
     - 166
     - 125
     - 200
     - 200

Each stream made one read a piece, before and after. The specification's goal of 250 is not met and is
listed in ``signoff/pending``. A piece takes four line reads and one fill write of the single-ported banks,
which is five cycles. Probe runs outside the repository fed stream B and a 32-stream variant of A into the
mended RTL at longer latencies:

::

    latency  96: 200 and 200    100: 200 and 200    104: 198 and 198
    latency 108: 192 and 192    112: 186 and 186    116: 181 and 180    120: 176 and 173

At 108 cycles, 192 pieces per 1000 cycles with 24 entries means each entry is held for 125 cycles, which is
the latency plus 17. At four cycles a piece, 24 entries therefore cover only about 79 cycles of latency.
The plan derives this under Window depth.

Attempts at one piece every four cycles
---------------------------------------

For these attempts the workload run held both streams to one piece every four cycles at 8 cycles and at two
cycles a window entry (48), where neither the window nor the miss slots limit them (27740b9). On main's RTL it
failed there with four checks (200 pieces per 1000 cycles on each), and it still failed after the attempts
below. With the rate out of reach, that floor failed the run on every sign-off and took coverage, mutants, the
netlist workload runs, the goals' bench figures and power's activity with it. At 61b0df9 the floor went back
to the design's 200 at every latency, so that the run fails if the rate drops, and the goal alone judges the
figure against the specification's 250.

The banks hold a line as 64 bits in each of eight single-ported banks, so they move one line a cycle in all.
A piece with one new line needs five line moves (four reads, one write). The only way to four cycles with
these twelve macros is to serve the new line's read from outside the banks, from a buffer that holds the line
from its fill until the piece issues, and to write the banks in that read's cycle. Three attempts built such
a buffer. Each is a patch in ``runs/rate_attempts/`` against 0d3c661, applied with ``patch -p1``. The figures
come from ``+test=workload`` of a Verilator build of the bench on the patched RTL, and the cell counts from
``make synth`` in a copy of the tree with the patch applied (the sum of the synthesis statistics, as
``make synth-cells`` counts it; 97,717 without a patch).

.. list-table::
   :header-rows: 1

   * - Attempt
     - A / B at 8
     - A / B at 48
     - A / B at 96
     - Cells
     - Longest wait of a ready piece
   * - Main's RTL
     - 200 / 200
     - 200 / 200
     - 200 / 200
     - 97,717
     - 116 cycles
   * - 1, two-line fill buffer (``fill_buffer.patch``)
     - 200 / 200
     - 200 / 200
     - 212 / 212
     - 102,012
     - not measured
   * - 2, and a pick that favours freshly filled pieces, with every fourth take for the oldest ready piece
       (``fill_first_pick.patch`` on top)
     - 235 / 235
     - 232 / 232
     - 214 / 214
     - 108,668
     - 324 cycles
   * - 3, attempt 2 without the turn for the oldest piece (``no_oldest_turn.patch`` on top)
     - 241 / 250
     - 250 / 250
     - 214 / 214
     - not synthesized
     - 1,516 cycles

Attempt 1. Each first beat takes one of two line entries, the second beat completes it, and the first read
of the line comes from the entry while the banks write it. A full entry is also written out in a cycle without
a read, and a first beat that finds both entries taken writes one out and holds the read back. Every other
bench run passed on it. At 8 and 48 cycles nothing changed. A trace of stream A at 8 cycles showed why: the
window was full, with up to 20 ready pieces queued for issue, and the oldest-ready pick reads a piece about 20
pieces after its line arrived. Every line was therefore pushed out to the banks by later fills before its
read, and the write still cost a read cycle. At 96 cycles the window, not the banks, limits the stream, the
reads leave idle cycles, and the buffer writes in them (212). The data store grew from 1,764 to 6,461 cells:
768 more flops and the multiplexers into the banks and the channel exit.

Attempt 2. The pick takes, before the oldest ready piece, a piece that this cycle's fill completes, then one
that the last fill reached. The new line is then read within two fills of its arrival and comes from the
buffer. But the pieces queued before it still have to issue. After three takes that pass over the oldest
ready piece, the fourth takes it. Each such take delays a fresh piece past the next fills, and its line goes
out to the banks at a read cycle's cost. Under a steady stream the queue stays as long as it is: each piece
that leaves makes room for a new one. The rate is then (K + 1) pieces in 4(K + 1) + 1 cycles for K passes,
235 for K = 3. The window also grew by 6,504 cells, mostly from synthesis duplicating the pick for speed.

Attempt 3. Without the turn for the oldest piece, the pick reaches 250 on three of the four streams, but the
queued pieces wait until the stream pauses: the longest wait of a ready piece grew from 116 to 1,516 cycles,
and it grows with the stream's length. A unit whose piece waits without bound is a liveness fault, so we did
not pursue this design.

A buffer that holds each new line until its piece issues would need as many entries as the window holds
ready pieces, up to 20 lines of 512 bits, which is far beyond the ceiling. Holding the read channel back while
the buffer is full would keep fills from outrunning the reads, but the second beat of a line then waits for
a read to free an entry, which leaves issue gaps with two entries. Throttling new fetches to the issue rate
needs a lead that depends on the latency. One trial of a lead that grew when issue starved and shrank when a
line left the buffer unread gave 176, 235, 167, 232, 157 and 214, worse than main's RTL at every latency for
stream A; it was not kept as a patch. The RTL stays as at freeze ea44fb0, and release 2.1 lays it out.

Cell count
----------

The first version of the mend synthesized to 100,543 cells, over the specification's ceiling of 100,000.
The window had its own comparators for the request mark (about 1,960 cells), and the data store's stage had
a write-data multiplexer (about 1,180). The mark now shares the fill comparators through an index
multiplexer. The stage writes its half out when a new first beat needs it, so banks 0 to 3 always take the
stage's data. The design then synthesized to 97,729 cells (release 2.0: 96,290). The throughput figures
above are those of this second version.

Tree stage
----------

The first tree stage of the mended design stopped at ``check_placement``:

::

    [WARNING DPL-0011] Padding check failed (1).
     u_csr/g_slot\[14\].g_register\[2\].u_slot_gate.u_icg_leaf6
    [ERROR DPL-0033] detailed placement checks failed.

We reran the stage with a database written just before the check. It showed that trunk spacing had placed
the FIRM leaf gate (ICGx2, x 48.114 to 49.140 um) one site from the FIRM spare flop ``spare_g12_sdfh0``
(from x 49.194 um). Each master keeps one site of placement padding. Spacing kept two sites between trunk
cells but only one from fixed cells, so it now keeps two from fixed cells too
(``flow/scripts/trunk_cells.tcl``).

Tree, route and ECO rounds
--------------------------

With the padding fix, the tree stage met the plan's clock budgets on placement parasitics. TT clock-pin slew
was 39.5 ps on 17,861 pins, against release 2.0's 39.2 ps. SS insertion was 300.4 ps (298.6) and skew 42.0 ps
(40.1) over 17,709 ``clk`` pins. The global route had no overflow (M2 58%, M3 43%, M4 38%), and the detailed
route ended with 0 violations. On the clock ECO's extracted parasitics, setup at SS read -27.4 ps (release
2.0: -41.4 ps).

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at its start (ps)
     - Hold SS / FF at its start (ps)
     - Work
   * - 1, ``eco.tcl``
     - -27.4
     - +8.7 / +1.0
     - 59 cells added (45 hold buffers, 14 buffers for slew and setup). The first route session stopped on
       DRT-1231 at ``u_footprint/product_left_high[22]$_DFF_P_/SE``. The second destroyed the wires of 155 nets
       within 2 um of the pin and routed again.
   * - 2, ``eco.tcl``
     - -10.7
     - +27.5 / +12.0
     - 10 nets on resized cells routed again
   * - 3, ``eco_drive.tcl``
     - not printed
     - not printed
     - 2 scan flops sized up (SDFHx1 to SDFHx2) for 6 pins over 300 ps of slew
   * - 4, ``eco_setup.tcl``
     - not printed
     - not printed
     - ran to its end; its log was not read for this record

Finish, GDS and views followed, and ``views_readback`` reported 0 failed. Every stage is content-stamped: the
clone was brought forward to 48eed0e and then to e74517a, and each time ``make signoff`` printed ``inputs
unchanged`` for every layout stage, and so it was again at 61b0df9. At d3f7105 only sign-off's power, IR and
goals checks ran. At e74517a synthesis ran again, since ``rtl/rfs_tag_store.sv`` changed, and wrote the same
netlist byte for byte, as a synthesis of that RTL in a copy of the tree had shown with ``cmp`` before the
commit.

Sign-off
--------

Five sign-off runs read the same final database. The run at 61b0df9 is release 2.1's sign-off, and the run at
600b05a repeats it with the record compared.

- 48eed0e, ``make signoff SIGNOFF_JOBS=7`` (the workload run's floor at one piece every five cycles): SIGNOFF
  OPEN rfs, 28 passed, open: goals (the miss rate, 200). Bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (26 of
  30 with the four survivors listed below, 20 of 20), gatesim 24 of 24. Setup at SS +9.1 ps, hold +12.0 ps at
  worst, power 103.7 mW, 97,717 synthesized cells. The own checks then failed on one: the four-state reset check,
  because Icarus rejected two variable selects in ``rfs_tag_store`` (mended at e74517a).
- e74517a, ``make signoff SIGNOFF_JOBS=7``: SIGNOFF FAIL rfs, 22 passed; open: bench, coverage, mutants,
  gatesim (the workload run fails on the specification's floor); failed: power and IR, which had no activity
  since the workload run failed on the final netlist, and goals, which read no bench figure. Every own check
  passed (scan shift through 16 chains of up to 1,174 flops, four-state reset, rule audit with 0 um of trunk
  below M6, SLVT share 10.00%, spare check with reach 14.33 and 21.10 um, floorplan check), and so did the
  clock budgets: TT clock-pin slew 41.0 ps, SS insertion 291.8 ps and skew 46.9 ps, setup on the budget
  extraction +12.3 ps.
- d3f7105, ``signoff run --only power,ir,goals``, with the power run's floor at one piece every five cycles
  and the two hit goals listed: power passes (103.7 mW, 75.6 in SRAMs) and IR drop passes (1.55%, 10.9 mV).
  Goals read no bench figure in an ``--only`` run and fail there, so the hit goals' pending rows are not yet
  seen to take effect. A whole run at d3f7105 was not made.
- 61b0df9, ``make signoff SIGNOFF_JOBS=12``, with the workload run's floor back at one piece every five cycles
  at every latency, the plusarg and the power run's own floor removed, and the pending list down to the miss
  goal: SIGNOFF OPEN rfs, 28 passed, open: goals (``bench_miss_pieces_per_kcycle`` 200, at least 250). The two
  hit goals read 1000 lines per 1000 cycles and 12 cycles. Bench 16 of 16, coverage 100% of lines and
  branches, mutants 26 of 30 and 20 of 20 with the same four survivors, gatesim 24 of 24. Setup at SS +9.1 ps,
  hold +27.9 ps at SS and +12.0 ps at FF, power 103.7 mW (75.6 in SRAMs), IR drop 1.55% (10.9 mV), 97,717
  synthesized cells. The record check wrote 21 figures to ``runs/signoff.csv``. Every own check passed, and so
  did the clock budgets: scan shift through 16 chains of up to 1,174 flops, four-state reset, rule audit
  with 0 um of trunk below M6, SLVT share 10.00%, spare check with reach 14.33 and 21.10 um, floorplan check,
  TT clock-pin slew 41.0 ps, SS insertion 291.8 ps and skew 46.9 ps. ``make signoff`` exited 0. After it,
  ``scripts/stage_digests.py compare`` found all 39 stage digests equal to ``runs/digests_release_2_1.txt``, and
  the build's machine record equals ``runs/machine_release_2_1.txt``.
- 600b05a, ``signoff run signoff/rfs.toml -j 12`` without ``--record``, on the same build, after the record
  and documents of the 61b0df9 run were committed: SIGNOFF OPEN rfs, 29 passed, open: goals (the miss rate,
  200). The record check compared 23 figures with ``runs/signoff.csv`` and passed.

The check lines of the 600b05a, 61b0df9, e74517a, d3f7105 and 48eed0e runs are in ``runs/signoff_release_2_1.txt``.

Open and seen
-------------

- Mutant survivors. Three of the four survivors in the all-module draw lie in the new request-mark logic. They
  are ``line_filling`` compared with VALID instead of FILLING, ``line_filling[100]`` stuck at 1, and a bit
  of ``candidate_first``. These only change how many requests the scheduler spends or the order of a
  piece's reads. A line that the lookup wrongly marks as requested is still fetched by the entry that
  allocated it. No bench run checks the rate on a stream that needs the lookup-time mark, since the request
  mark covers every stream it has.
- The lookup-time mark reads the line state without this cycle's fetch, to keep the fetch decode out of the
  lookup path. A line fetched in the cycle of its lookup therefore still costs one request that the tag store
  takes without a read.
