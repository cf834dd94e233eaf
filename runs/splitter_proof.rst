Splitter row-sum proof
======================

The mutation check of the sign-off run leaves one survivor, ``u_splitter.first_shifted[10]`` stuck at 0 at
input A of the compare ``first_shifted > 11'(last_need)`` that forms ``first_need``. ``first_shifted`` is the
first piece's tile row plus the CTU and filter-margin offset, shifted right by 3 to 5 bits for luma and 2 to 4
for chroma. The README argued that the footprint unit's clamp keeps this value at 257 or below, so bits 9 and
10 are never set and the mutant changes nothing. We have now proved the part of that argument that the mutant
depends on with SymbiYosys, in two steps. The first proof shows that the footprint unit delivers the clamp,
and the second shows that the splitter under that clamp never sets bit 9 or 10.

Properties
----------

Both proofs bind a small property module into the unit, so the unit's own ports are the free inputs.

- Footprint unit (task ``clamp``). After the first reset, on every cycle with ``footprint_valid`` high, the
  four row fields of ``footprint`` are within the limits in the table below. The descriptor, the slot
  table, ``footprint_ready`` and ``scan_en`` are free.
- Splitter (task ``rows``). On every cycle with ``footprint_valid`` high, ``first_shifted[10:9]`` is 0. The
  only assumption is the same row limits, and only on those cycles. ``ctu_size``, ``filter_margin``,
  ``planes``, ``last_row`` and every other field and port are free.

============================  ===================  ==================================================
Field                         Limit                Source
============================  ===================  ==================================================
``luma.row_first``            ``last_row >> 2``    The footprint unit clamps each luma sample row to
``luma.row_last``             ``last_row >> 2``    0 to the slot's last row, which it also sends as
                                                   ``last_row``, and divides by 4 for tile rows.
``chroma.row_first``          ``last_row >> 3``    The chroma clamp uses half the luma last row, and
``chroma.row_last``           ``last_row >> 3``    the result is again divided by 4.
============================  ===================  ==================================================

The footprint register has no reset, so the limits hold only from its first load. ``footprint_valid`` is
reset and rises only with a load, so both the assumption and the assertion are limited to cycles with
``footprint_valid`` high. From its RTL we read that the footprint unit also keeps ``row_first`` at or below
``row_last``, because the scaled height is never negative. We did not assume that order, since the splitter proof does not need it,
and leaving it out only widens the set of footprints checked.

The register interface writes ``ctu_size`` and ``filter_margin`` from the write data with no range check, so
both are left free, and ``ctu_size`` 3 (taken as 128) is included. ``last_row`` is the slot's last row
(``height_m1``), and any 13-bit value can be written.

With these limits the largest value is 257. The luma tile row is at most 2047 and the chroma tile row at most
1023. The value 257 is reached only with a CTU size of 32 and a filter margin of 1 or more, for example
(2047 + 9) >> 3 for luma or (1023 + 5) >> 2 for chroma. The proof asserts only the two bits that the mutant
needs, so the figure 257 rests on this sum, which we evaluated for every CTU size and margin, and not on the
proof.

Setup and command
-----------------

- SymbiYosys 0.68, Yosys 0.69 with its built-in ``read_slang``, engine ``smtbmc z3`` (Z3 4.13.3).
- ``multiclock on``, so the clock gates' latches and the gated registers keep their RTL behaviour. The
  gate cell is the testbench's behavioural model of the ASAP7 clock gate.
- ``mode prove`` (k-induction, depth 2) for the two proofs, ``timeout 300`` in sby and ``timeout 600``
  around each sby call.

.. code-block:: text

   make prove PROVE_BUILD=/var/cache/rfs-formal

``PROVE_BUILD`` defaults to ``build/formal`` and ``PROVE_JOBS`` to 2. The target runs five tasks, one sby
call each, and stops at the first non-zero status. A task that must fail is marked ``expect fail``, so sby
returns 0 for it only when it finds a counterexample.

Results
-------

===========================  ===========  ========  ============================  ======
Task                         Mode, depth  Expected  Result                        Time
===========================  ===========  ========  ============================  ======
``footprint_clamp clamp``    prove, 2     PASS      PASS, basecase and induction  1 s
``footprint_clamp tight``    bmc, 14      FAIL      FAIL at step 11               25 s
``splitter_rows rows``       prove, 2     PASS      PASS, basecase and induction  0 s
``splitter_rows unclamped``  prove, 2     FAIL      FAIL in basecase, step 0      0 s
``splitter_rows bit8``       prove, 2     FAIL      FAIL in basecase, step 0      0 s
===========================  ===========  ========  ============================  ======

``make prove`` returned 0 after 30 s. The lines of the two proofs, with the time stamps and work path left
out:

.. code-block:: text

   [footprint_clamp_clamp] engine_0.induction: ##   0:00:00  Trying induction in step 2..
   [footprint_clamp_clamp] engine_0.induction: ##   0:00:00  Temporal induction successful.
   [footprint_clamp_clamp] engine_0.basecase: ##   0:00:00  Status: passed
   [footprint_clamp_clamp] summary: engine_0 (smtbmc z3) returned pass for basecase
   [footprint_clamp_clamp] summary: engine_0 (smtbmc z3) returned pass for induction
   [footprint_clamp_clamp] summary: successful proof by k-induction.
   [footprint_clamp_clamp] DONE (PASS, rc=0)
   [splitter_rows_rows] engine_0.induction: ##   0:00:00  Trying induction in step 2..
   [splitter_rows_rows] engine_0.induction: ##   0:00:00  Temporal induction successful.
   [splitter_rows_rows] engine_0.basecase: ##   0:00:00  Status: passed
   [splitter_rows_rows] summary: engine_0 (smtbmc z3) returned pass for basecase
   [splitter_rows_rows] summary: engine_0 (smtbmc z3) returned pass for induction
   [splitter_rows_rows] summary: successful proof by k-induction.
   [splitter_rows_rows] DONE (PASS, rc=0)

Failing runs
------------

The three tasks that must fail run with every ``make prove``. They show that each assertion can fire and that
the assumptions can be met.

.. code-block:: text

   [footprint_clamp_tight] summary:   failed assertion rfs_footprint._witness_.check_254 at footprint_clamp.sv:35.7-35.58 step 11
   [footprint_clamp_tight] DONE (FAIL, rc=0)
   [splitter_rows_unclamped] summary:   failed assertion rfs_splitter._witness_.check_230 at splitter_rows.sv:39.7-39.48
   [splitter_rows_unclamped] DONE (FAIL, rc=0)
   [splitter_rows_bit8] summary:   failed assertion rfs_splitter._witness_.check_243 at splitter_rows.sv:39.7-39.48
   [splitter_rows_bit8] DONE (FAIL, rc=0)

We read the values from the counterexample traces.

- ``tight`` asserts the chroma limit (``last_row >> 3``) on the luma rows. The trace resets the unit, accepts
  one descriptor and raises ``footprint_valid`` with ``last_row`` 4 and ``luma.row_last`` 1.
- ``unclamped`` drops the assumption. The trace has luma only, ``ctu_size`` 0, ``filter_margin`` 0,
  ``last_row`` 0 and ``luma.row_first`` 4089, so the sum is 4097 and ``first_shifted`` is 512. The clamp
  would have set ``row_first`` to 0.
- ``bit8`` keeps the assumption and asserts bits 8 to 10. The trace has ``planes`` 0, ``last_row`` 8160 and
  ``chroma.row_first`` 1020 (exactly at its limit), so the sum is 1024 and ``first_shifted`` is 256.

We also checked that ``make prove`` fails when it should, with temporary edits to the files under
``formal/`` that were reverted afterwards. The syntax-error, time-out and expect cases ran while the target held
only the three splitter tasks, with the same per-task calls. The other two ran on the final target.

==============================================  ======  ======================================================
Bad input                                       Exit    Line
==============================================  ======  ======================================================
``rows`` built to assert bits 8 to 10           2       ``[splitter_rows_rows] DONE (FAIL, rc=2)``
Syntax error in the splitter property           2       ``base: ERROR: Design elaboration failed``, ``DONE (ERROR, rc=16)``
``sby`` not on ``PATH``                         2       ``timeout: failed to run command ‘sby’``, ``Error 127``
Depth 400 with a 2 s sby timeout                2       ``DONE (TIMEOUT, rc=8)``
``unclamped`` built with the clamp              2       ``[splitter_rows_unclamped] DONE (PASS, rc=1)``
==============================================  ======  ======================================================

An earlier version ran the three splitter tasks in one sby call with ``-j 2``. With ``rows`` made to fail, sby
printed ``DONE (FAIL, rc=2)`` for it, but the ``bit8`` engine never started. That task reached the 300 s
timeout (``DONE (TIMEOUT, rc=8)``), and the sby process then stayed alive with a defunct ``yosys-smtbmc``
child until we stopped it after about 30 minutes. The target now makes one sby call per task under
``timeout 600``. The outer timeout itself was not triggered in these tests.

Not covered
-----------

- The proofs are on the RTL, with ``scan_en`` free. In the netlist a scan shift can load any value into the
  footprint register and ``footprint_valid``, and that case is not covered.
- On cycles with ``footprint_valid`` low, the footprint register can hold its power-up value and the mutant
  can change ``alloc_piece.need_rows``. The window takes the piece header only with ``alloc_valid``, which
  needs ``footprint_valid``. We read where the window uses the header and did not prove it.
- The walk's own sum (``walk_shifted``, from ``bottom_reg``) has the same form and is not part of this proof.
- The bench still does not kill the mutant, so the mutation check keeps listing it as a survivor. The sign-off
  run was not repeated for this record, and ``make prove`` is not part of CI.
