Floorplan and scan check
========================

``scripts/check_floorplan.tcl`` holds the placed database and the flow's settings to the floorplan
and scan targets. It reads ``build/rfs/stages/3_place.odb`` and the synthesized netlist (or the
files named by ``CHECK_DB`` and ``CHECK_NETLIST``), exits 1 on any miss and 2 when an input cannot
be read. It is run by ``make check-floorplan``.

On the placed design
--------------------

On the second placement (the first with the ``axi_rdata`` pins spread over the banks as placed,
after the first run put one pin 0.3 um past its column) every item passed:

.. code-block:: text

   PASS utilization: 52.0% at start (105941 instances, 19804 um2 in 38065 um2), target 52%
   PASS aspect: core 238.950 x 159.300 um, 1.500:1, target 1.5:1
   PASS macro_keep_out: 0 standard cells on a macro or its halo
   PASS data_pair: pair 0: bank 0 MY, bank 1 R0, facing across 9.20 um
   PASS pin_sides: 1141 signal pins checked, 0 off their edge
   PASS scan_coverage: 19317 of 19317 scan flops in chains
   PASS scan_exclusions: 4 synchronizers, 0 other flops outside the chains
   PASS supply_layers: supply straps on M1 M2 M5 M8 M9, expected M1 M2 M5 M8 M9
   PASS m7_band_supply: 0 supply shapes through M6 or M7 inside the bands
   floorplan check: 0 misses

Failing case
------------

``tests/cases/floorplan_broken.tcl`` writes a copy of the placed database with data bank 0
turned to R0, ``pu_valid`` moved to the east edge and the first M7 band removed. The check
reported all three, and what the turned bank does to its neighbours, and exited 1:

.. code-block:: text

   FAIL macro_halo: u_data_store/g_bank\[0\].u_data_ram.u_ram: 172 rows within the 2.16 um halo
   FAIL macro_overlap: 2 overlapping macro pairs
   FAIL macro_keep_out: 1131 standard cells on a macro or its halo
   FAIL data_pair: pair 0: bank 0 R0, bank 1 R0, facing across -7.52 um
   FAIL pin_sides: 1141 signal pins checked, 1 off their edge {pu_valid (not on west)}
   FAIL rdata_columns: 50 axi_rdata pins outside their data column
   FAIL m7_bands: 7 bands of 7.602 um {7 M7 obstructions} ...
   floorplan check: 7 misses

A database that does not exist gave ``FAIL unreadable: CHECK_DB: cannot read /nonexistent.odb``
and exit 2.

Outline
-------

Since the outline became the SoC's contract, the check also holds the die to 235.98 x 158.76 um, and the
failing case makes the die one row (0.27 um) taller. On the third full pass's placement (``2137340``) every
item passed, the new one as ``PASS outline: die 235.980 x 158.760 um, contract 235.980 x 158.760 um``, with
the starting utilization at 51.8% (96,749 instances, 18,515 um2 in 35,778 um2). The failing case gave
eight misses and exit 1, among them:

.. code-block:: text

   FAIL outline: die 235.980 x 159.030 um, contract 235.980 x 158.760 um
   FAIL macro_halo: u_data_store/g_bank\[0\].u_data_ram.u_ram: 172 rows within the 2.16 um halo
   FAIL pin_sides: 1141 signal pins checked, 327 off their edge ...
   FAIL m7_bands: 7 bands of 7.374 um {7 M7 obstructions} ...
   floorplan check: 8 misses

The taller die also leaves the north edge's pins off it, which the pin check reports with the rest.
