Revision B
==========

Revision B is release 2.0: ECO 1's stall counters become part of the RTL, and spare cells are placed with
the logic, so that later fixes can be made in metal only. Ports, pins, pin order, outline, clocks, modes,
constraints, flow settings outside the spare stage and every target stay as release 1.4 has them.

ECO 1 merged
------------

ECO 1 (release 1.3, signed off again as part of release 1.4) added the ``OUTPUT_STALLS`` and
``DESCRIPTOR_STALLS`` counters of the Logbook-RFS interface, section Registers, as a patch on a copy of the
frozen sources. Since the released ECO is now the design, ``rtl/`` and ``tb/`` take its two patches as they
were released, and ``eco/eco1`` and the ECO's sign-off configuration leave main. Release 1.4 stays buildable
from its release commit (see the README).

The merged sources equal the ECO's patched copy. We applied the RTL and bench patches with ``patch -p1`` to
the commit before the merge and compared ``rtl/`` and ``tb/`` with the patched copy that release 1.4's
build made (``build/eco1/src``):

::

    $ diff -r rtl build/eco1/src/rtl && echo "rtl: no difference"
    rtl: no difference
    $ diff -r tb build/eco1/src/tb && echo "tb: no difference"
    tb: no difference

The bench, coverage and mutants then ran on the merged sources with ``make test`` (5 passed, the same
figures as ECO 1's function checks). The counters' upper bits, their wrap and the event register's lag,
which the bench cannot reach in 32 bits, are proved by SymbiYosys under ``make prove`` (below).

Counter proofs
--------------

``formal/stall_counters.sv`` holds one property module, bound into ``rfs_csr`` once for each counter. It
reads the RTL's own counter and event register and decodes a write from the module's ports. Each task is
proved unbounded by k-induction (depth 4, z3).

.. list-table::
   :header-rows: 1

   * - Task
     - Property
     - Mutant that must fail it (one a counter)
   * - ``count``
     - With ``reset_n`` high and no write, the next count is the count plus the registered event, modulo 2^32
     - carry lost between bits 15 and 16; the other counter's event counted
   * - ``write``
     - A write loads the event registered in the cycle of the write; the write data is ignored
     - a write loads 0; a write loads the data plus the event
   * - ``wrap``, ``wrap_cover``
     - All ones with the event set and no write goes to 0, and the step is reached
     - saturation at all ones; bit 31 stuck
   * - ``reset``
     - ``reset_n`` low clears the count
     - reset does not clear; reset loads the event register
   * - ``lag``
     - The event register is the event input one cycle late, and an event shows in the count two cycles later
     - an extra register stage; the raw event counted

Each mutant is a patch applied to sby's own copy of ``rfs_csr.sv``, and ``make prove`` requires the log of
each failing task to name the assertion or cover that the mutant breaks. The whole target, the five older
tasks included, took 34 s at two jobs. The wrap cover starts from a free register state, not from reset,
since from reset the wrap takes 2^32 stall cycles. The read path of the two addresses and the wiring of the
two events in ``rfs.sv`` are left to the bench, and reset is proved at the module's ``reset_n``, behind the
reset synchronizer.
