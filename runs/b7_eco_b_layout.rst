Run B7: ECO B laid out again on run F14's base
==============================================

``make eco-b-layout THREADS=10 CPUS=0-9`` at ``0cd2080`` on run F14's
final database (`f14_closure.rst <f14_closure.rst>`_), with the flow that
laid out ECO A in runs A5 and A6: the clock wires held through every
route, the sibling-lane cones of ``eco/patch.py`` and the mend stage. It
started beside run A6's sign-off, with the make process's OOM score at
1,000 so that a shortage of memory would end it and not the sign-off; its
detailed route began as the sign-off ended.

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
registers. 10 cells added, 5 resized, 35 nets to route.

The session that ran the stages so far stopped as the route of those 35
nets began, and the next one (``make eco-b-layout THREADS=10 CPUS=0-9``,
again at ``0cd2080``) went on from it by the hash stamps:

- Route (3,162 s in all): the first process stopped on DRT-1231 at
  ``u_top_index.status_q[2]$_SDFFE_PN0P_/SE`` after 1,092 s; the next, with
  that flop's 4 nets freed, routed to 0 markers in 6 passes (344, 29, 21,
  13, 13, 0) in 2,070 s, peak 38.4 GB.
- Extraction (64 s) and the mend stage (216 s): 375 nets set by the static
  ports, none over the slew pick; one other net over it,
  ``lane_res_keep[4]``, which the stage left to the repair stage; no held
  clock wire over a cell; nothing to route.
- Second repair pass (284 s): no setup swap (clk +14.1 ps at SS); the
  driver of ``lane_res_keep[4]``, ``gen_lane[0].u_lane/_29585_``
  (OR2x4, SLVT), has no stronger master, so a BUFx4 went beside it; one
  hold buffer at ``u_result_arbiter.skid_data_q[31]`` (+4.0 to +4.3 ps at
  FF). 2 cells added, 4 nets routed to 0 markers in 2 passes (1,660 s,
  peak 38.2 GB).
- Second mend pass (224 s): ``lane_res_keep[4]`` still over the pick;
  nothing else to mend, nothing to route.
- Final stage (221 s): clk setup +14.1 ps at SS, hold +4.3 ps at FF,
  ``dma_clk`` +256.1 and +13.0 ps, ``hclk`` +588.8 and +15.1 ps; 101,451
  standard cells, SLVT 12.2%. The patch and the two repair passes log 141,
  10 and 2 added cells.

Sign-off
--------

``make eco-b-signoff THREADS=12``: ``SIGNOFF FAIL``, 28 checks passed and
``electrical`` failed (`b7_signoff.txt <b7_signoff.txt>`_), in 1,971 s.

- ``electrical``: one pin over the slew limit, ``_14158_/B1`` (the
  result arbiter's AO221 on ``lane_res_keep[4]``), 350.8 ps at SS and
  329.5 at TT (limit 320), in both modes. A probe on the final database
  and its extraction read 91 ps at the BUFx4's output and 336 ps at the
  load, 155 um east at the same height, with 44.4 fF of wire: the wire is
  the cause, and the BUFx4 beside the OR2x4 drives it no faster than the
  OR2x4 did.
- Setup +14.1 ps at SS, hold +4.3 ps at FF; clock-pin slew 37.6 ps at TT;
  port-register windows at SS ``clk`` 40.7 ps, ``dma_clk`` 33.9 ps,
  ``hclk`` 4.8 ps.
- ``frozen`` passes: 157 cells added by sign-off's count, 3 removed, 108
  resized, 3 moved, 79,559 nets rerouted.
- Routing (0 violations, 0 opens of 105,299 signal nets), LVS (0 shorts),
  DRC (258 rules, 0 violations), IR drop (2.17% VDD, 2.29% VSS), power
  (139 mW at TT), equivalence, the RTL comparison, gate-level simulation,
  the bench, coverage and mutants pass.

On the same database ``make -k views-eco-b eco-b-scan-shift THREADS=3
CPUS=12-14`` passed: the views with their read-back, and the scan shift
through all 16 chains (14,604 flops, two seeds, 0 mismatches).
``make eco-b-reset-x`` passed on the revision's RTL (2,512 samples).

``0b6e827`` adds a rule to the mend stage for such a net, and run B8
(`b8_eco_b_mend.rst <b8_eco_b_mend.rst>`_) takes this build folder on
from the first mend pass.
