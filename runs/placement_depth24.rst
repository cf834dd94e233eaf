Placement at 24 window entries
==============================

With ``WINDOW_DEPTH`` at 24 and six output credits (commit 67f6f27) we ran ``.ci/run`` on a clean
clone, with an empty ``HOME``. It passed all four of its steps in 45 minutes on eight threads: the
bench and mutant check (13 minutes), synthesis (5), floorplan and placement (16), the early sign-off
run on the placed database and the floorplan check.

Synthesis gave 96,896 cells in 12,706 um2, of which 17,317 are flops and 186 clock gates (per unit
in the synthesis record at 24 entries). The window fell from 23,839 to 17,839 cells. The count is
still nearly twice the plan's 50,000, and 24 is the lowest depth that the plan accepts.

The core came out at 231.66 x 154.44 um (1.500:1) at 52.0% starting utilization.

.. code-block:: text

   worst slack max -45.11
   tns max -430.82
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -45.105 | ... | u_window/ready\[12\]$_SDFF_PN0_/D
       final |       0 |      65 |        3 |      0 |     2 |    +0.0% |   31.422 | ... | u_window/requested\[351\]$_SDFF_PP0_/D
   worst slack max 28.75
   tns max 0.00

The worst path after legalization still ended at the window's ready flags, from the allocation's
progress compare. Commit d438a60 takes that compare off the ready flags, so the next run should
start from a better point. The picture ``layout_placed.png`` is of this database, made by
``make layout-picture``.

A second clean-clone run on commit 0ad3e91, which takes the allocation's progress compare off
the window's ready flags, placed with +12.4 ps of setup slack before repair and +9.4 ps after
(run place-4). ``.ci/run`` passed in 36 minutes.
