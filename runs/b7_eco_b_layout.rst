Run B7: ECO B laid out again on run F14's base
==============================================

``make eco-b-layout THREADS=10 CPUS=0-9`` at ``0cd2080`` on run F14's
final database (`f14_closure.rst <f14_closure.rst>`_), with the flow that
laid out ECO A in runs A5 and A6: the clock wires held through every
route, the sibling-lane cones of ``eco/patch.py`` and the mend stage. It
started beside run A6's sign-off, with the make process's OOM score at
1,000 so that a shortage of memory would end it and not the sign-off; its
detailed route began as the sign-off ended. This record gives what the run
had reached when it was committed; the stages after it go on from the
same build folder.

Patch and ECO stage
-------------------

- ``eco/patch.py`` against the base's synthesis and F14's final database:
  4 changed endpoints (each lane's ``key_bad_q`` and the status crossing's
  ``event_q[4]``), 9 new registers (each searcher's ``key_shared_q``,
  ``bad_shared_q`` and ``status_shared``), 141 cells added and 3 removed;
  the patched base equals the revision at all 18,635 endpoints in the
  random simulation.
- ``eco/apply.tcl``: 186,424 fillers removed; each new flop on its
  register's clock gate leaf driver and in the chain of its neighbour (8
  ``chain_follower`` registers, which ``signoff/sst_lookup_eco_b.toml``
  now lists); 329 nets changed.
- Clock wires: 5,429 clock nets kept their routed wires as FIXED paths;
  the 8 that gained a new flop were routed with the signal nets.
- Global route: clk setup +6.3 ps at SS on its estimate, hold -1.8 ps at
  FF on 5 clk endpoints and -15.7 ps on one ``dma_clk`` endpoint.
- Full detailed route of the 99,831 other nets: 9 passes in 1 hour 23
  minutes, peak 42.0 GB: 34,785, 3,563, 2,077, 146, 38, 11, 8, 8 and 0
  markers.
- After the route, extracted: clk setup -35.7 ps at SS on 24 endpoints
  (-328.2 ps in all), hold +0.1 ps at FF; ``dma_clk`` +250.7 and +13.0
  ps, ``hclk`` +588.8 and +15.1 ps; 101,439 standard cells, SLVT 12.1%.
  The slew and repair stages that follow swap flavours on the missing
  paths, as they took ECO A from +5.0 to +12.6 ps.

Slew stage
----------

The extraction of the route took 102 s, and the slew stage 368 s: 74
drivers swapped to SLVT (SLVT 12.1 to 12.2%), hold at FF unchanged at
+0.1 ps; clk setup -18.2 ps at SS on 2 endpoints (-31.2 ps in all).

First repair stage
------------------

329 s: 33 setup swaps (clk setup -18.2 to +14.1 ps at SS); slew by 5
buffers beside registers (four of ``u_fetch_arbiter.fetch_data`` and lane
0's ``next_cmd[56]``) with one scan guard, 3 stronger drivers and one
buffer beside a BUFx16f; 3 hold buffers on result-arbiter skid
registers. 10 cells added, 5 resized, 35 nets to route; with the patch's
141 the revision stands at 151 added cells by the stages' own logs. The
route of the 35 nets (``make`` stage ``repair_route``) had just begun
when this record was committed; the stop ends it, and the stamps start it
again.
