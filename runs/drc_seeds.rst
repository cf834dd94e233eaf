DRC on other windows
====================

The kit has no sign-off deck, so sign-off's drc check runs the flow's KLayout deck on 77 of the die's 384
windows of 10 um and judges only rules outside the classes that stock blocks break too. Two further draws of
windows were run on the release 1.1 database, rebuilt from d955837 with an empty build folder (its stages
printed the fourth pass's figures), each with its own output folder:

.. code-block:: text

   signoff run signoff/rfs.toml --only drc --seed 2 -j 3 --out build/signoff/drc_seed2
   signoff run signoff/rfs.toml --only drc --seed 3 -j 3 --out build/signoff/drc_seed3

Both ended ``PASS  drc  3 of 3 items passed`` (1,147 s and 1,208 s). Every marker lies in a stock class, so
neither draw found a class beyond them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Seed 2
     - Seed 3
   * - GATE.ACTIVE.S.4
     - 7
     - 23
   * - GATE.S.1
     - 0
     - 11
   * - LIG.LISD.S.7
     - 4
     - 0
   * - LIG.S.4-5
     - 4,215
     - 4,044
   * - M1.S.2
     - 4,554
     - 4,362
   * - M1.S.4-5
     - 0
     - 1
   * - M1.S.6
     - 102
     - 95
   * - M4.S.3
     - 27
     - 26
   * - M4.S.4
     - 13
     - 14
   * - M4.S.5
     - 1,143
     - 1,479
   * - M5.S.5
     - 68
     - 97
   * - M8.S.8
     - 14
     - 14
   * - M9.S.8
     - 21
     - 20
   * - V0.S.1
     - 604
     - 659
   * - V1.S.4
     - 821
     - 821
   * - V2.M3.AUX.2
     - 4,405
     - 4,419
   * - V4.M5.AUX.2
     - 9,894
     - 9,768
   * - V5.M6.AUX.2
     - 4,054
     - 4,215
   * - V6.M7.AUX.2
     - 264
     - 120
   * - V7.M8.AUX.2
     - 1,470
     - 1,236
   * - Total
     - 31,680 in 18 rules
     - 31,424 in 19 rules

The default draw of the release 1.1 sign-off run read 32,351 markers in 18 rules. The cell rules (GATE, LIG,
V0, V1, M1) come from the kit's cells, their abutment and the vias onto their pins, the M4, M5, M8 and M9 spacing
rules are wire rules that the technology LEF does not give the router, and the AUX enclosure rules come from the
supply grid's via arrays.
Three draws together cover at most 231 of the 384 windows, so the rest of the die has not been checked by the
deck.
