Release 1.0
===========

Release 1.0 of ``rfs`` is the final database of the third full pass (``runs/full_pass3.rst``), the stages to
GDS built at ``7f63ce2`` and the sign-off runs made at ``470932b``, which changes only the pending list and
the records. It is not signed off: static IR drop misses the 3% limit, and the rule audit finds trunk wire
below M6. A target missed after three attempts goes out with the release, listed in ``signoff/pending`` and the
README, and these two have not had three attempts yet, so they stay open for the next pass.

Runs
----

On the same build folder:

- ``signoff run signoff/rfs.toml --record``: ``SIGNOFF OPEN rfs (not signed off): 27 passed; open: ir`` (check lines in ``runs/signoff_full_pass3.txt``,
  figures in ``runs/signoff.csv``).
- ``signoff run signoff/rfs.toml --release --out build/signoff/release``: ``SIGNOFF FAIL rfs (not signed off): 27 passed; failed: ir, record``. The record check
  failed because the release run, started beside the record run, compared its figures with the second pass's
  record (for example ``cell_area_um2: 15255, recorded as 15957``); the record run then replaced that record. A release run
  passes only with nothing open, so it cannot pass while the pending list holds a row.
- ``make own-checks``: scan shift, four-state reset, clock report (insertion 243.3 to 296.3 ps and skew 53.0 ps at SS),
  SLVT share (10.97%) and floorplan check pass; the rule audit fails on trunk wire below M6.
- ``make views``: every view written and read back with no failure (``runs/views.rst``).

Deliverables
------------

The views are built by ``make views`` from the final database into ``build/rfs/views``, and none is committed:
GDS with fill, the Verilog netlist with and without physical cells, the SDC of each mode as timed after the tree,
the abstract LEF with the reserved M7 bands open, Liberty at SS, TT and FF for the functional mode, SPEF and the
rule-audit report. The rule-audit report of the release is ``runs/rule_audit.rpt``.

Known limits
------------

- Static IR drop: 3.66% on VDD (25.6 mV) and 3.64% on VSS (25.5 mV) against 3%, worst at the tag banks (``runs/power_grid.rst``).
- Trunk wire below M6: 739.4 um on 331 ``clk`` trunk nets and 7.3 um on 7 ``pclk`` nets
  (``runs/trunk_audit.rst``).
- The SRAMs are the kit's fakeram abstracts, with typical timing only and no measured power. Every figure that
  touches them (paths into and out of the banks, power, IR drop) is an estimate.
- DRC ran on the 77 windows that sign-off drew of 384. The others were not checked.
- The abstract has not been used by an SoC run, so access to its edge pins and the use of the open bands are
  untried.
- Four points of the rtl check rest on random runs, one mutant survives on an argument without a proof, and
  six data registers stay unknown beside their valid bits after reset, as listed in the README.
