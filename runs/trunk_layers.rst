Clock trunk held to M6 and M7
=============================

The plan requires the clock trunk to run on M6 and M7 only, and asks that the per-net layer
restriction be shown on the first placed design. ``make -f flow/flow.mk trunk-layers`` runs
``flow/scripts/trunk_layers.tcl`` on the placed database in a session that writes nothing.

What the script does
--------------------

- The 8,411 flop and SRAM clock pins on the net from the ``clk`` pin are moved behind one
  BUFx12f at their centroid, so that the net from the pin ends at the 202 clock gates and that
  buffer, as a trunk net of the tree will.
- Every other net is set aside as special for the session, the layer range is set to M6 and M7,
  and the trunk is routed globally on its own.
- The script reports the trunk's guides by layer (guides one gcell square are the via stacks
  down to its pins and are left out), fails on any wire below M6, and fails on an M7 guide that
  lies wholly inside a reserved band.

We first tried the router's clock layer range (``set_routing_layers -clock M6-M7``) with all
nets routed on a scratch top of our own. The net from the clock pin was then routed on M4, M5
and M6: the router gives that range only to nets that it takes for non-leaf clocks, and a net
that ends at clock gates is not one of them. The trunk therefore needs its own routing pass.

Result
------

.. code-block:: text

   leaf buffer drives 8411 flop and macro clock pins
   trunk clk: 203 pins, 105454 other nets set aside
   [INFO GRT-0018] Total wirelength: 1080 um
   trunk clk guides by layer (um): M6 593.37 M7 486.78
   trunk wire below M6: 0.0 um
   trunk M7 guides inside a reserved band: 1, partly over one: 8
   FAIL trunk leaves M6 and M7

The restriction holds: no trunk wire is below M6. One M7 guide (x 228.0 to 228.6 um,
y 93.5 to 94.6 um) lies inside the easternmost reserved band, which is also the router's only
overflow (M7, 1). Eight aligner clock gates of ``g_entry[4]`` and ``g_entry[6]`` were placed
under that band within 2 um of each other, and M7 is the only vertical layer in the range, so
the step between them cannot be made outside the band. The clock tree script must either keep
such gates out from under the bands or end the trunk at a buffer beside the band and feed them
on M2 to M5. This is open, and the script keeps failing until it is solved.
