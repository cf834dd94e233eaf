Equivalence with the RTL
========================

The sign-off ``rtl`` check proves the final netlist against the RTL register by register, so it needs every
register of the netlist to pair with one of the RTL. In the second full pass it failed. It left 4,257 of
16,805 registers and 72 of 816 SRAM inputs unproved, and its list of open points held 5,835 lines. We traced
each class of point to a synthesis step and changed the synthesis hook. The RTL is unchanged.

Causes
------

Window arrays. The front end reads ``way``, ``needs_fill`` and ``requested`` of the reorder window
(``logic [15:0] requested [DEPTH]``) as memories. Each entry is read and written at a constant address, so the
memory passes merged the 24 ports into one wide port and widened the memory. Replaying the coarse synthesis on
the second pass's canonical RTLIL prints:

.. code-block:: text

   Widening base width of memory requested in module rfs_window$rfs.u_window by factor 32.
   Widening base width of memory needs_fill in module rfs_window$rfs.u_window by factor 32.
   Widening base width of memory way in module rfs_window$rfs.u_window by factor 8.

The flip-flops were then named after the wide words, so that RTL ``requested[23][13]`` became
``requested[0][100]``, and ``way`` was cut into three 128-bit words. Where a wrong name matched an RTL name the
check paired two different registers. This gave the 32 ``differs`` points on ``u_window.way[1][*]`` and
``way[2][*]``, since in the netlist these were entries 8 and 16. The 33rd, ``u_tag_store.check_same_set``,
reads ``check_word``, some of whose bits had been merged (below). The other bits had no partner (``only in``),
and none of the window logic that reads them could be proved.

Recoded counter. The FSM pass took the fetch pointer of the window for a state machine and made it one-hot:

.. code-block:: text

   Recoding FSM `$fsm$\fetch_turn$47226' from module `\rfs_window$rfs.u_window' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

The five RTL flip-flops of ``fetch_turn`` became 24, and none of them had a partner. ``apb_state`` was recoded
the same way (two flip-flops to four), though the check paired that one.

Merged registers. Synthesis had merged registers that take the same next state, 42 bits in all:
``fill_write_index`` into ``fill_index``, some bits of ``check_word``, ``last_word``, ``check_request`` and
``result_index`` in the tag store, and some bits of ``read_index`` and ``read_info`` in the window. The sign
bit 19 of ``corner_left`` and ``corner_top`` is a copy of bit 18, and wreduce removed it
(``Removed top 1 bits (of 20) from FF cell rfs_footprint$rfs.u_footprint.$driver$corner_left``).

Of the 748 ``only in the RTL`` points, the window arrays and ``fetch_turn`` made up 697 and the merged and
removed bits 44. The last seven, ``check_same_set`` and ``hit_lines`` of the tag store, exist in both netlists
(``hit_lines`` under the name of the net at the top level in the RTL) and were left unpaired.

We take everything else to have followed from those registers. The 4,224 ``unmatched`` registers (line
state, pins, slots and set turns of the tag store, and the window's ready, select and issue registers), the
32 ``undecided`` registers (``met``, ``stored``, ``needs_fill``, ``requested``) and the 72 SRAM address inputs
have the same names in the old and the new netlist. Every one of them was proved after the fix, which renamed
only the window arrays, ``fetch_turn`` and ``apb_state``.

Fix
---

The synthesis hook that keeps the units as modules does two more things. It maps the window's memories to
flip-flops, one register per entry, before synthesis starts, so that the memory passes never see them and
each flip-flop keeps its RTL name (``requested[23][13]``). It also gives every wire the attribute
``fsm_encoding = "none"``, so no register is recoded.

Our first version also put ``keep`` on every flip-flop, so that no registers were merged. The check passed
with it as it does without. The sign-off pairs merged registers itself once everything around them pairs,
and the attribute cost 858 cells and kept 24 flip-flops that nothing reads (``product_left_low[3:0]``,
``product_top_low[3:0]`` and ``reference_*[3:0]`` of the footprint unit). We removed it again. Merged
registers and the removed sign bits stay as synthesis leaves them.

Results
-------

Each check was ``signoff run --only rtl,equiv`` on the floorplan database of the commit, in a configuration
that differs from the project's only in the netlist and database paths.

.. list-table::
   :header-rows: 1

   * - Points listed
     - Second full pass
     - ``keep`` on every flip-flop
     - Final hook
   * - unmatched registers
     - 4,224
     - 0
     - 0
   * - differs registers
     - 33
     - 0
     - 0
   * - undecided registers
     - 32
     - 4
     - 4
   * - unmatched macros (SRAM inputs)
     - 72
     - 0
     - 0
   * - only in the RTL
     - 748
     - 0
     - 0
   * - only in the final netlist
     - 726
     - 0
     - 0
   * - ``rtl`` verdict
     - fail
     - pass
     - pass
   * - ``rtl`` run time
     - 2,032 s
     - 311 s
     - 338 s
   * - synthesized cells, SRAM macros aside
     - 97,671
     - 97,595
     - 96,737
   * - flip-flops
     - 17,317
     - 17,362
     - 17,296

After the fix the check reports ``17538 of 17542 registers' next states proved equal to the RTL`` and
``816 of 816 macro inputs proved equal to the RTL``, and ``equiv`` proves all 17,296 flip-flops of the
floorplan database against the synthesized netlist. The window lost 671 cells (18,499 to 17,828) and the
APB bridge 16. The CSR unit, miss engine and splitter came out 417 cells smaller and the footprint unit
69 larger, with the same flip-flops as before. We did not trace those differences.

Open points and unchecked items
-------------------------------

- Four points are undecided and rest on the check's random runs (``0 differences from the RTL in 64 random
  runs of 20000 cycles``), and the check passes with a note. They are ``u_footprint.footprint[13]``, ``[25]``,
  ``[36]`` and ``[47]``, the top bit of the chroma row and column clamps. Each is always 0, because the clamp
  limit is half the picture size and stays below 4096. The second full pass did not list them. Its folder
  shows a further, optimised reading of the RTL that these runs did not make.
- The checks ran on the floorplan database of this netlist. The final netlist after placement, clock tree,
  routing and ECO was not checked. That needs the next full pass.
- Timing, placement and the testbench were not run on the new netlist. The window's logic is mapped
  differently now, so its paths must be timed again.
