Release 1.1
===========

Release 1.1 of ``rfs`` is the final database of the fourth full pass (``runs/full_pass4.rst``), built stage by
stage from ``d551f16`` to ``9255839``, whose content stamps all match ``9255839``. The sign-off command signs
it off. One target of the project's own checks is missed: the rule audit finds trunk wire below M6. It has had
three attempts and goes out with the release, listed in ``signoff/pending`` and the README.

Runs
----

On the same build folder, one after the other:

- ``signoff run signoff/rfs.toml --record`` at ``9255839``: ``SIGNOFF PASS rfs: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record`` (check lines in ``runs/signoff_full_pass4.txt``, figures
  in ``runs/signoff.csv``).
- ``make own-checks``: scan shift, four-state reset, clock report (insertion 245.0 to 287.2 ps and skew 42.2 ps
  at SS), SLVT share (10.82%) and floorplan check pass; the rule audit fails on trunk wire below M6.
- ``signoff run signoff/rfs.toml --release -j 12 --out build/signoff/release`` at ``2e39e42``, which changes
  only the pending row's wording and the records: ``SIGNOFF PASS rfs: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``, with the record check comparing its 22 figures with the record run's
  (``PASS record 22 of 22 items passed``).
- ``make views``: every view written and read back with no failure (``runs/views.rst``).

Deliverables
------------

The views are built by ``make views`` from the final database into ``build/rfs/views``, and none is committed:
GDS with fill, the Verilog netlist with and without physical cells, the SDC of each mode as timed after the tree,
the abstract LEF with the reserved M7 bands open, Liberty at SS, TT and FF for the functional mode, SPEF and the
rule-audit report. The rule-audit report of the release is ``runs/rule_audit.rpt``. Their figures for the SoC
are in the integration notes.

Known limits
------------

- Trunk wire below M6: 253.5 um on 170 ``clk`` trunk nets, none on ``pclk`` (``runs/trunk_audit.rst``).
- The SRAMs are the kit's fakeram abstracts, with typical timing only and no measured power. Every figure that
  touches them (paths into and out of the banks, power, IR drop) is an estimate.
- The DRC deck ran on 77 of the die's 384 windows, and no SoC run has used the abstract yet.
