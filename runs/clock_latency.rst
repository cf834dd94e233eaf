Clock latency readings
======================

The flow read ``clk`` insertion up to 325 ps in the first full pass, while the project's clock report gave
about 200 ps on the routed databases of both passes. Leaf balancing acts on the flow's reading, so the two had
to be brought to agree before the tree was balanced again.

What was read
-------------

Both readings were repeated on the second pass's databases in scratch sessions.

- One corner or two. The slow scene of a session with both corners loaded and a session with the slow corner
  alone agree to 0.1 ps (223.5 to 304.9 ps on ``4_cts.odb``), and so do the fast ones. Loading both corners is
  not the cause.
- ``report_clock_latency`` without ``-scenes`` combines the fast corner's earliest arrival with the slow corner's
  latest (132.0 to 304.9 ps on ``4_cts.odb``). The finish stage printed that mix. The tree stage names its scene
  on every call, and leaf balancing reads the slow corner's late arrival, so both read a single corner.
- The clock report ran ``extract_parasitics`` and timed straight away. In that session every driver was left
  without parasitics, so the clock wires had no delay. With the same extraction written as SPEF and read back,
  the second pass's final database reads 298.5 ps of insertion at SS where the report had printed 197.0 ps.

Fixes
-----

- ``scripts/clock_report.tcl`` writes the extraction as SPEF, reads it back, and fails when a driver with a load
  is left without parasitics. Drivers of nets with no load (the tree builder's dummy loads, unread inputs) are
  left out of that count: 256 such drivers were unannotated in the second pass's final database, 238 of them
  dummy loads.
- The finish stage reads latency one scene at a time.

The corrected report on the second pass's final database, SS, functional mode:

.. code-block:: text

   insertion delay: 298.5 ps at most (u_data_store/g_bank\[1\].u_data_ram.u_ram/clk), 248.9 ps at least
     register 248.9 to 297.9 ps
     gate     213.6 to 270.3 ps
     macro    259.6 to 298.5 ps
   skew: 49.6 ps
   PASS insertion_delay: 298.5 ps, limit 350 ps
   PASS skew: 49.6 ps, limit 80 ps

.. list-table::
   :header-rows: 1

   * - Second full pass, SS
     - Report as run
     - Report with the parasitics read back
   * - Insertion (flop and SRAM clock pins)
     - 153.6 to 197.0 ps
     - 248.9 to 298.5 ps
   * - Skew
     - 43.4 ps
     - 49.6 ps

The latest sinks were SRAM clock pins, whose buffers the tree placed at the macro's centre, so that
legalization left them about 30 ps of wire from the pin. The tree now places each SRAM buffer at its clock
pin. Skew over every clock pin including the clock gates' own would be 84.9 ps, but a gate's clock pin is a node
of the tree and not a sink, so the report lists gates apart, as the plan defines skew.
