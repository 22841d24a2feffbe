Run P3: timing repair after placement
=====================================

Run P3 placed commit ``0d918cb`` (with the per-lane reset register) and
added a repair stage after detailed placement:
``repair_timing -setup -setup_margin 50 -max_utilization 60``, then
detailed placement and ``optimize_mirroring``. The margin of 50 ps leaves
room for clock skew and routed wires. Hold repair waits for the clock tree.

.. list-table:: Setup at SS, placement parasitics, ideal clocks
   :header-rows: 1

   * - Clock
     - Placed (WNS, TNS, failing)
     - Repaired (WNS, TNS, failing)
   * - ``clk``
     - -298.8 ps, -13.3 ns, 221
     - +49.7 ps, 0, 0
   * - ``dma_clk``
     - +237.3 ps, 0, 0
     - +237.3 ps, 0, 0
   * - ``hclk``
     - +639.7 ps, 0, 0
     - +639.7 ps, 0, 0

The repair resized 152 cells (33 to a stronger drive, 119 to a faster
threshold voltage), inserted 8 buffers and swapped 5 pins. SLVT is 15.8% of
cells after it (LVT 21.7%, RVT 62.4%). A trial at a 20 ps margin gave
+20.8 ps.

The paths within 100 ps of failing after repair:

* lane 0's searcher ``handle`` to its offset and status registers, 17 to 19
  stages over 85 to 144 um, because half of lane 0's cells lie east of its
  channel;
* ``filter_done_q`` to the hold counter and the searcher's sequencer, 13 to
  15 stages behind one register;
* ``u_block_router`` output to every lane memory's inputs, 150 to 334 um
  from the shared channel to the outer lanes (the router has since
  registered a match per lane, in commit ``7134225``, not yet placed);
* the searcher's compare-and-advance cycle, 18 to 24 stages, local.

Not run: hold at FF, the clock tree, routing and sign-off after placement.
