Shift mode in the flow, slew and port buffers
=============================================

In the second full pass sign-off failed slack in the shift mode (hold -64.0 ps at SS, -52.9 ps at TT, -43.7 ps
at FF, from the ``scan_in`` ports to the first flop of each chain) and electrical (133 to 224 pins over
Liberty's 320 ps slew, worst 407 ps at FF, nearly all clock-gate SE pins; 16 ``scan_in`` ports without a
buffer).

Causes
------

- Every flow stage read the functional constraints, where ``scan_in`` is held by case analysis. The stages
  lifted the case analysis around repair, but ``scan_in`` then had no input delay, so its paths were not timed,
  and ``buffer_ports`` passes over inputs under case analysis.
- The SE nets. Read in scratch sessions on that pass's databases: each failing net was a leaf of the
  ``scan_en`` tree, a BUFx24 driving 57 to 117 clock-gate SE pins over 150 to 300 um of M2 to M4, where slew is
  almost all wire resistance (driver slew 10 to 70 ps, load slew 300 to 430 ps). Wire capacitance agreed
  between estimate and extraction (net8864: 30.1 fF placed, 34.4 fF global route, 34.1 fF extracted), but the
  extracted resistance was about 65 ohm/um with vias against the 32 ohm/um of the placement estimate.
  ``repair_design`` repairs to the limit with no margin: at global route it left these nets at 199 to 310 ps
  on its estimate, and they extracted at 330 to 427 ps. In the ECO, ``repair_design`` on SPEF alone warns
  ``EST-0027 no estimated parasitics. Using wire load models`` and put one buffer in series on two nets and
  none on six. Case analysis was not the cause once lifted, none of the nets was dont_touch, and the ECO's
  lock of unchanged cells comes after repair. FF reads worse than SS because the SE pin is 18% heavier there
  (0.491 against 0.415 fF) and the slew is wire-bound.
- The ``scan_en`` tree itself: extended after the gates were cloned, ``repair_design`` strung it along the
  net. On the second pass's placement a rebuild by repair alone made a chain of 17 BUFx24 from the port to the
  last SE pin, 2.3 ns at SS.

Fixes
-----

- ``flow/rfs_flow.sdc`` is the flow's constraint set for placement, the tree, routing and the ECO: the
  functional constraints, ``scan_en`` and ``scan_in`` free with the shift mode's minimum budget of 0 and
  500 ps (the shift mode's share of its period) for setup, ``scan_out`` timed to its ports, and ``test_mode``
  held at 1 as in the shift mode. ``scan_en`` paths get eight functional periods for setup, one shift period,
  and keep hold on the launch edge: with one 1.25 ns cycle, timing-driven placement read -4 ns on the tree and
  steered on it. Sign-off still times ``scan_en`` in the shift mode at 10 ns.
- After the gates are cloned, the ``scan_en`` tree is taken out down to the port, and a new port buffer at
  the pin drives a tree built by clusters of SE pins: BUFx4f for up to 48 pins or 40 fF, then BUFx8 and BUFx12f.
- At global route, the ``scan_en`` tree and every clock gate's enable net are repaired again to 50 ps under
  the limit, with every other net held.
- A third ECO round sizes up the drivers of nets still over 300 ps on the extracted wire, one drive step at a
  time, and a buffer already at its largest drive has the far half of its loads moved to a copy.

Result
------

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Second full pass
     - Third full pass
     - Third, after the drive round's split
   * - Hold, shift, SS / TT / FF
     - -64.0 / -52.9 / -43.7 ps
     - +24.6 / +18.4 / +12.0 ps
     - +25.0 / +18.4 / +11.4 ps
   * - Pins over the slew limit, FF
     - 224, worst 407 ps
     - 9, worst 324.3 ps (one net of ``u_csr``)
     - 0
   * - ``scan_in`` ports without a buffer
     - 16
     - 0
     - 0

In the third pass the first ECO round extracted 32 slew violations at its start, against 338 in the second, and
none on a SE pin. The 9 pins left were on ``u_csr/net5059``, a BUFx24 with 63 loads, which the drive round of
that pass could not size further. The split of its loads was added after that pass and run on a copy of its
database from the second ECO round on.
