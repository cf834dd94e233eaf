Runs
====

One row per run that reached a stage. Slack is setup at SS in the functional mode, from the stage's own
report with estimated parasitics; hold is read with ideal clocks before the clock tree. Figures that involve
the SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - a39831d (32 entries)
     - placement
     - -4.0
     - -25.0
     - not read
     - not routed
     - not routed
     - 13,872 at synthesis
     - placement_first.rst
   * - place-2
     - a39831d with later RTL edits
     - placement
     - -3.1
     - -13.2
     - +11.3
     - not routed
     - not routed
     - 13,874 at synthesis
     - placement_first.rst
   * - place-3
     - 67f6f27 (24 entries, clean clone, CI rehearsal)
     - placement
     - +28.8
     - 0
     - not read
     - not routed
     - not routed
     - 12,706 at synthesis
     - placement_depth24.rst
