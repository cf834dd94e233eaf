Fourth full pass
================

The fourth run of every stage to GDS, hand-off views, the sign-off command and the project's own checks, on
a worktree of this repository with its own build folder, at eight threads. It carries three changes from the
third pass: the supply grid of the second IR-drop attempt (``runs/power_grid.rst``), placement with the
synthesis buffers removed first (``runs/ci_time.rst``), and the clock trunk routed alone in detail before the
other nets (``runs/trunk_audit.rst``). The synthesized netlist is the third pass's, whose inputs are
unchanged, and its stage was taken from that build by its content stamp.

The first start of the tree stage stopped with ``no tail gate on chain 0``, because removing the synthesis
buffers had merged the tied output ports' nets; placement now keeps the buffers that drive output ports, and
was run again at ``7aa1943``. The route stage ran at ``3e4605b``. The first ECO round's detailed route was
stopped once from outside, by a mistaken process match in a trial run beside it, and was started again from
the same database. A fourth ECO round was added after the first sign-off run, described below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What the tool printed
   * - Floorplan (17 s)
     - the same outline and macros; bank straps 0.408 um with five-column stacks, M8 and M9 at 10.8 um
   * - Placement (7.9 minutes)
     - 6,789 synthesis buffers removed and 35 port drivers kept; WNS +6.5 ps, TNS 0 after repair (SS, ideal
       clocks); sixteen chains stitched, no output port sharing a net
   * - Clock tree (10.4 minutes)
     - 480 delay buffers; 4,528 of 17,134 scan hops between leaves; setup -46.7 ps before repair, +1.2 ps
       after; 7,240 hold buffers; after legalization setup -11.7 ps, 19 trunk cells under a band
   * - Global and detailed routing (46.5 minutes)
     - global route WNS -28.8 ps, after repair -3.3 ps; trunk guides M6 7,565 um and M7 7,191 um; the trunk
       alone in detail with 62,304 obstructions on M2 to M5, 0 violations in 8.7 minutes; then the full
       route, 0 violations in 30.6 minutes (peak 16.8 GB)
   * - ECO, first round
     - extracted before: setup -2.8 ps, hold -12.2 ps (SS) and -11.0 ps (FF), 16 slew violations; 1 slew
       buffer, 9 cells swapped to a faster threshold, 35 hold buffers; 63 nets routed again in one session
   * - ECO, second round
     - extracted: setup +6.3 ps, hold +21.0 ps (SS) and +12.1 ps (FF), no slew violation; nothing to repair
   * - ECO, third round (drive sizing)
     - 15 pins over 300 ps; two drivers one step up; none left over 300 ps
   * - ECO, fourth round (setup margin)
     - extracted: setup +6.3 ps; 2 cells swapped to a faster threshold, setup +10.0 ps by its reading
   * - Fill, GDS, views
     - views read back with no failure

First sign-off run
------------------

``signoff run signoff/rfs.toml --record`` on the database of the third ECO round, at ``84045bc`` with the
pending list holding only the rule audit, ended ``SIGNOFF FAIL rfs (not signed off): 27 passed; failed:
slack``. IR drop, which the pending list no longer held, passed at 1.55% and 1.42%:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 530 s
           fail setup/func/SS: -0.0003 ns (at least 0), pu_data[62] to u_footprint/corner_top[18]$_DFF_P_/D;
           1 of 37459 endpoints miss, by 0.0003 ns in all
   PASS  ir           2 of 2 items passed, 1095 s

The ECO's own extraction had read this endpoint at +6.3 ps at the start of the second round, with the same
required time (1416.9 ps) and an arrival 6.7 ps earlier than sign-off's, all of it on the input path from
``pu_data[62]`` through four buffers (two of them the first round's hold buffers) and a chain of MAJ cells.
A fourth ECO round (``eco_setup.tcl``) repairs setup to 10 ps by the ECO's reading, the gap plus 3.4 ps, with
hold repaired again at its usual 12 ps. It found four endpoints under 10 ps (``corner_top[18]`` 6.3,
``corner_top[17]`` 7.6, ``corner_left[17]`` 7.9, ``corner_left[18]`` 9.5) and cleared them by swapping two
cells to a faster threshold voltage, with no cell added and no hold endpoint found.

Sign-off of the pass
--------------------

After the fourth round the database was finished, streamed and its views written and read back again.
``signoff run signoff/rfs.toml --record`` at ``9255839`` ended ``SIGNOFF PASS rfs: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` (``runs/signoff_full_pass4.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - Setup at SS, functional
     - +8.5 ps
     - +7.4 ps
   * - Hold at SS / FF, functional
     - +26.8 / +12.0 ps
     - +31.0 / +12.0 ps
   * - Hold at SS / FF, shift
     - +25.0 / +11.4 ps
     - +26.3 / +12.0 ps
   * - Static IR drop, VDD / VSS
     - 3.66% / 3.64% (open)
     - 1.55% / 1.42%
   * - Clock skew, sign-off's reading
     - 47.4 ps
     - 37.4 ps
   * - Clock-pin slew at TT
     - 42.3 ps
     - 41.6 ps
   * - Port register skew
     - 17.2 ps
     - 20.7 ps
   * - Cell area, placed cells
     - 15,255 um2
     - 15,351 um2, 107,406 cells
   * - Wire length, vias
     - 753,735 um
     - 747,010 um, 1,175,858 vias
   * - Power on the workload at TT
     - 102.3 mW
     - 103.1 mW (75.5 mW in the SRAMs)
   * - DRC markers in stock classes (77 windows)
     - 29,044 in 17 rules
     - 32,351 in 18 rules

Own checks (``make own-checks`` from the top Makefile, on the same database):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through 16 chains
     - pass, 17,134 scan flops
   * - Four-state reset simulation
     - pass, no control output unknown in 32 cycles
   * - Rule audit
     - fail: trunk wire below M6 253.53 um on 170 ``clk`` nets, none on ``pclk``; padding 0 of 33,377; 0 M7
       shapes in the bands
   * - Clock report, SS / FF
     - insertion 245.0 to 287.2 ps, skew 42.2 ps / 143.3 to 177.7 ps, skew 34.4 ps (both modes)
   * - SLVT share
     - 10.82% (11,618 of 107,406)
   * - Floorplan check
     - 0 misses
