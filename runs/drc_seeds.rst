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

Release 1.2
-----------

Two more draws were run on the release 1.2 database, in the build folder of its clean-checkout run, beside that
run's sign-off. Seeds 4 and 5 were taken so that the draws reach windows that the draws of release 1.1 did not
read:

.. code-block:: text

   signoff run signoff/rfs.toml --only drc --seed 4 -j 3 --out build/signoff/drc_seed4
   signoff run signoff/rfs.toml --only drc --seed 5 -j 3 --out build/signoff/drc_seed5

Both ended ``PASS  drc  3 of 3 items passed`` (1,156 s and 1,162 s), and the default draw of the record run
passed too. Every marker lies in a stock class.

.. list-table::
   :header-rows: 1

   * - Rule
     - Default draw
     - Seed 4
     - Seed 5
   * - GATE.ACTIVE.S.4
     - 5
     - 13
     - 5
   * - LIG.LISD.S.7
     - 0
     - 0
     - 8
   * - LIG.S.4-5
     - 4,199
     - 3,812
     - 4,298
   * - M1.S.2
     - 4,497
     - 4,056
     - 4,640
   * - M1.S.4-5
     - 0
     - 1
     - 0
   * - M1.S.6
     - 112
     - 111
     - 101
   * - M4.S.3
     - 20
     - 11
     - 19
   * - M4.S.4
     - 14
     - 11
     - 15
   * - M4.S.5
     - 1,865
     - 1,920
     - 1,609
   * - M5.S.5
     - 198
     - 161
     - 166
   * - M8.S.8
     - 14
     - 14
     - 14
   * - M9.S.8
     - 21
     - 20
     - 20
   * - V0.S.1
     - 569
     - 534
     - 649
   * - V1.S.4
     - 844
     - 848
     - 852
   * - V2.M3.AUX.2
     - 4,248
     - 4,248
     - 4,422
   * - V4.M5.AUX.2
     - 10,043
     - 10,734
     - 10,097
   * - V5.M6.AUX.2
     - 5,824
     - 6,054
     - 5,540
   * - V6.M7.AUX.2
     - 288
     - 432
     - 270
   * - V7.M8.AUX.2
     - 1,488
     - 1,710
     - 1,536
   * - Total
     - 34,249 in 17 rules
     - 34,690 in 18 rules
     - 34,261 in 18 rules

Every rule is one of those that release 1.1's draws hit. Release 1.1's default draw read 32,351 markers in 18
rules. The counts differ by rule between the two databases and between draws, and the cause of each difference
was not read. The three draws of release 1.2 together cover at most 231 of the 384 windows.

Release 1.3, first build
------------------------

Further draws ran on the final database of release 1.3's first build (``runs/eco1.rst``), which was not
released, in the build folder of its clean-checkout run, beside that run's later stages, each with its own
output folder:

.. code-block:: text

   signoff run signoff/rfs_eco1.toml --only drc --seed N -j 3 --out build/signoff/drc13_seedN   (N = 6 to 11)

Every draw ended ``PASS  drc  3 of 3 items passed`` (1,170 to 1,779 s), as did the default draw of the record
run, and every marker lies in a stock class. The 19 rules hit across the seven draws are the 19 that release
1.2's three draws hit.

.. list-table::
   :header-rows: 1

   * - Draw
     - Stock markers
     - Rules
   * - default (record run)
     - 35,492
     - 17
   * - seed 6
     - 34,414
     - 19
   * - seed 7
     - 34,937
     - 17
   * - seed 8
     - 34,578
     - 18
   * - seed 9
     - 37,633
     - 18
   * - seed 10
     - 35,509
     - 17
   * - seed 11
     - 35,044
     - 19

``scripts/drc_windows.py`` reads the windows that each draw ran from the centres of its window clips (the median
of the box centres of the clip's layers with a hundred shapes or more, on the die's grid of 24 by 16). Each draw
reads 77 windows. The seven draws of that build together read 272 of the 384 windows; release 1.2's three
(seeds 4 and 5 and the default) read 179, not the 231 that was given as an upper bound before. The map below
shows the windows read on that build (``#``), top row first. The remaining 112 windows were not checked by the
deck on it; the next section reads where they lie against the floorplan.

.. code-block:: text

   #...#####.#####.########
   .#####.####.####.##.###.
   .#########..##...#..####
   ..#######.#.#.......####
   .####.##.#..#....#..####
   .###.#####.....#....#.##
   #####.#######.##.#######
   .####..#....#..#.#..####
   ##########..#....#...###
   #####.###...#.......####
   ##..#####.#.#....#..####
   ##############..##.#####
   ##.###################.#
   #.#########.###########.
   #############.###.#####.
   #######.###.#########.##

Release 1.3
-----------

The released database of release 1.3 (the second build, with the leaf buffers sized at TT) got fifteen further
draws in its release build, beside that build's sign-off runs and after them, each with its own output folder:

.. code-block:: text

   signoff run signoff/rfs_eco1.toml --only drc --seed N -j 3 --out build/signoff/drc13b_seedN   (N = 12 to 26)

Every draw ended ``PASS  drc  3 of 3 items passed`` (1,166 to 1,514 s), as did the default draw of the record run
and of the release run, which read the same 77 windows. Every marker lies in a stock class: 32,817 to 36,648
stock markers a draw in 17 to 19 rules, and the 19 rules hit across the draws are the 19 that the first build's
draws hit.

``scripts/drc_windows.py`` now also reads where the windows lie against the floorplan: given the final DEF and
the SRAMs' LEFs (``--def``), it lays the macros' outlines over the grid and counts the windows by how much of
them an SRAM covers. It stops with ``FAIL drc_windows: no block macro with a size in the LEFs`` when given a
standard-cell LEF in place of the SRAMs', which was run once to see it fail.

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py --def build/eco1/final/rfs.def fakeram_32x46.lef fakeram_256x64.lef \
       build/signoff/rfs_eco1 build/signoff/release_eco1 build/signoff/drc13b_seed12 ... drc13b_seed26

The sixteen distinct draws (the record and release runs read the same windows) read 327 of the 384 windows. In
the map, top row first, ``#`` is a window read and ``.`` one not read; ``M`` and ``m`` mark windows that an SRAM
covers by more than half (unread and read), ``P`` and ``p`` windows that one covers in part:

.. code-block:: text

   ########################
   ##########ppppppPppp####
   ##########mMpMMpMpMM####
   ##########mMpMMpMpMM####
   ##########MmpMMpMpMM####
   ##########mMpMMpMpMM####
   #####pp###ppppppPppp####
   #####mM###MMpmMpMpMM####
   #####mm###MMPMMpMpMM####
   ##########MmPMMpMpMM####
   ##########MMPmMPMpMM####
   ##########pppPpppppp####
   ########################
   ########################
   ########################
   ########################

.. list-table:: Windows read on release 1.3, by SRAM cover
   :header-rows: 1

   * - Windows
     - Read
     - Not read
   * - no SRAM
     - 268
     - 0
   * - part SRAM
     - 49
     - 7
   * - more than half SRAM
     - 10
     - 50

Every window without an SRAM has been read. The draws seldom take a window that an SRAM covers by more than
half: 10 of 60 were read in sixteen draws, and the same held on the first build (5 of 60 in seven draws). How the
command picks its windows was not read. Over an SRAM the GDS holds only the block's own routing and supply straps,
since the fakeram macros have no layout; those 50 windows and seven windows in part covered by an SRAM are what
the deck has not read on release 1.3, and further draws would reach them slowly at this rate. The first build's
draws are not counted here, since its database differs from the release's in three leaf buffers, nine filler
cells and the wires of 439 nets.

Draws after seed 26
~~~~~~~~~~~~~~~~~~~

Draws of seeds 27 to 46 were started on the same released database in the release build, with the same command
and their own output folders. The machine that held that build was shut down while the last five were running,
and its build folder, with release 1.3's final database and every draw's report, did not survive. The logs of
seeds 27 to 41, read before the shutdown, each ended ``PASS  drc  3 of 3 items passed`` with only stock classes,
and ``scripts/drc_windows.py`` on the draws through seed 41 then counted 340 of 384 windows read (unread: none
without an SRAM, one in part under an SRAM and 43 more than half under one). None of their reports is kept, so
they are not counted here: the windows read on release 1.3 stay at the 327 of 384 above.

No further draw can be made on release 1.3's database, since main's rebuild on a newly started machine is not that
database (``runs/eco1.rst``, "Rebuild on a new machine"). A draw on the rebuild would read another
layout's windows, so none was counted toward release 1.3.

Release 1.4
-----------

Release 1.4's final ECO database (``runs/rebuild.rst``) is another layout than release 1.3's, so its windows are
counted afresh. Its record and release runs read the default draw (35,150 stock markers in 17 rules, both runs the
same 77 windows), and further draws ran in its release build beside and after the release runs, each with its own
output folder, at most two at a time beside the trials and the release runs:

.. code-block:: text

   signoff run signoff/rfs_eco1.toml --only drc --seed N -j 3 --out build/signoff/drc14_seedN

Each draw's report lines (the drc check's line and its note of stock markers):

.. code-block:: text

   seed 12: PASS drc 3 of 3 items passed, 910 s; 32938 markers lie in 17 rules that stock blocks break too
   seed 13: PASS drc 3 of 3 items passed, 942 s; 33687 markers lie in 18 rules that stock blocks break too
   seed 14: PASS drc 3 of 3 items passed, 879 s; 36494 markers lie in 18 rules that stock blocks break too
   seed 15: PASS drc 3 of 3 items passed, 848 s; 33446 markers lie in 19 rules that stock blocks break too
   seed 16: PASS drc 3 of 3 items passed, 832 s; 34498 markers lie in 18 rules that stock blocks break too
   seed 17: PASS drc 3 of 3 items passed, 900 s; 34572 markers lie in 18 rules that stock blocks break too
   seed 18: PASS drc 3 of 3 items passed, 832 s; 35262 markers lie in 17 rules that stock blocks break too
   seed 19: PASS drc 3 of 3 items passed, 875 s; 35168 markers lie in 18 rules that stock blocks break too
   seed 20: PASS drc 3 of 3 items passed, 878 s; 36164 markers lie in 19 rules that stock blocks break too
   seed 21: PASS drc 3 of 3 items passed, 825 s; 35545 markers lie in 18 rules that stock blocks break too
   seed 22: PASS drc 3 of 3 items passed, 804 s; 33607 markers lie in 18 rules that stock blocks break too
   seed 23: PASS drc 3 of 3 items passed, 828 s; 36046 markers lie in 18 rules that stock blocks break too
   seed 24: PASS drc 3 of 3 items passed, 844 s; 33575 markers lie in 18 rules that stock blocks break too
   seed 27: PASS drc 3 of 3 items passed, 812 s; 34853 markers lie in 19 rules that stock blocks break too
   seed 28: PASS drc 3 of 3 items passed, 816 s; 34125 markers lie in 18 rules that stock blocks break too
   seed 29: PASS drc 3 of 3 items passed, 819 s; 33040 markers lie in 17 rules that stock blocks break too
   seed 30: PASS drc 3 of 3 items passed, 826 s; 35161 markers lie in 19 rules that stock blocks break too
   seed 31: PASS drc 3 of 3 items passed, 841 s; 32190 markers lie in 18 rules that stock blocks break too
   seed 32: PASS drc 3 of 3 items passed, 821 s; 34289 markers lie in 17 rules that stock blocks break too

Every draw ended ``PASS``, so every marker lies in a class that stock blocks break too.

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py --def build/eco1/final/rfs.def fakeram_32x46.lef fakeram_256x64.lef \
       build/signoff/rfs_eco1 build/signoff/release_eco1 build/signoff/drc14_seedN ...

The 20 distinct draws read 332 of the 384 windows, every one of the 268 windows without an SRAM among them. In
the map, top row first, ``#`` is a window read, ``.`` one not read, and ``M``, ``m``, ``P`` and ``p`` as above:

.. code-block:: text

   ########################
   ##########pppppppppp####
   ##########mMpMMpMpMM####
   ##########mMpMMpMpMM####
   ##########MMpMMpMpMM####
   ##########mMpMMpMpMM####
   #####pp###pppppppppp####
   #####mM###mMpmMpMpMM####
   #####mm###MMPMMpMpMM####
   ##########MmPMMpMpMM####
   ##########mMpmMPMpMM####
   ##########pppppppppp####
   ########################
   ########################
   ########################
   ########################

Unread are 3 windows that an SRAM covers in part and 49 that one covers by more than half. Draws of seeds 33
and 34 were stopped unfinished and are not counted; seeds 25 and 26 were not run.

Release 2.0
-----------

Release 2.0's final database (revision B, ``runs/revision_b.rst``) is another layout, so its windows are counted
afresh. Its record and release runs read the default draw (34,468 stock markers in 18 rules, both runs the same
77 windows), and further draws ran in its release build beside and after the release run, each with its own
output folder, at most four at a time:

.. code-block:: text

   signoff run signoff/rfs.toml --only drc --seed N -j 3 --out build/signoff/drc20_seedN

Each draw's report lines (the drc check's line and its note of stock markers):

.. code-block:: text

   seed 12: PASS drc 3 of 3 items passed, 826 s; 32414 markers lie in 20 rules that stock blocks break too
   seed 13: PASS drc 3 of 3 items passed, 849 s; 33920 markers lie in 18 rules that stock blocks break too
   seed 14: PASS drc 3 of 3 items passed, 808 s; 35655 markers lie in 19 rules that stock blocks break too
   seed 15: PASS drc 3 of 3 items passed, 809 s; 32715 markers lie in 19 rules that stock blocks break too
   seed 16: PASS drc 3 of 3 items passed, 828 s; 33965 markers lie in 20 rules that stock blocks break too
   seed 17: PASS drc 3 of 3 items passed, 848 s; 33008 markers lie in 18 rules that stock blocks break too
   seed 18: PASS drc 3 of 3 items passed, 897 s; 33223 markers lie in 18 rules that stock blocks break too
   seed 19: PASS drc 3 of 3 items passed, 917 s; 34038 markers lie in 19 rules that stock blocks break too
   seed 20: PASS drc 3 of 3 items passed, 841 s; 35437 markers lie in 20 rules that stock blocks break too
   seed 21: PASS drc 3 of 3 items passed, 829 s; 34108 markers lie in 19 rules that stock blocks break too
   seed 22: PASS drc 3 of 3 items passed, 808 s; 33289 markers lie in 18 rules that stock blocks break too
   seed 23: PASS drc 3 of 3 items passed, 794 s; 35927 markers lie in 19 rules that stock blocks break too
   seed 24: PASS drc 3 of 3 items passed, 854 s; 33181 markers lie in 20 rules that stock blocks break too
   seed 27: PASS drc 3 of 3 items passed, 818 s; 33232 markers lie in 18 rules that stock blocks break too
   seed 28: PASS drc 3 of 3 items passed, 819 s; 33413 markers lie in 20 rules that stock blocks break too
   seed 33: PASS drc 3 of 3 items passed, 836 s; 32099 markers lie in 19 rules that stock blocks break too
   seed 34: PASS drc 3 of 3 items passed, 846 s; 31170 markers lie in 18 rules that stock blocks break too

Every draw ended ``PASS``, so every marker lies in a class that stock blocks break too.

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py --def build/rfs/final/rfs.def fakeram_32x46.lef fakeram_256x64.lef \
       build/signoff/rfs build/signoff/release_rfs build/signoff/drc20_seedN ...

The 18 distinct draws (the default and seeds 12 to 24, 27, 28, 33 and 34) read 329 of the 384 windows, every one
of the 268 windows without an SRAM among them. Seed 34 read no new window. The map (``#`` read without a macro,
``m``/``p`` read with a macro over more than half or in part, ``M``/``P`` unread):

.. code-block:: text

   ########################
   ##########ppppppPppp####
   ##########mMpMMpMpMM####
   ##########mMpMMpMpMM####
   ##########mMpMMpMpMM####
   ##########mMpMMpMpMM####
   #####pp###pppppppppP####
   #####mM###mMpmMpMpMM####
   #####mm###MMPMMpMpMM####
   ##########MmPMMpMpMM####
   ##########MMPmMPMpMM####
   ##########pppppppppp####
   ########################
   ########################
   ########################
   ########################

Unread are 6 windows that an SRAM covers in part and 49 that one covers by more than half. Once every window
without an SRAM had been read, the draws of seeds 29, 30, 35 and 36 were stopped unfinished and are not counted;
seeds 25, 26, 31 and 32 were not run.
