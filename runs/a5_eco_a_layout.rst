Run A5: ECO A laid out again on run F14's base
==============================================

``make eco-a-layout THREADS=10 CPUS=0-9`` at ``6565727`` on run F14's
final database (`f14_closure.rst <f14_closure.rst>`_). It is the first
revision layout with the searcher repair of ``775bc51``, the patch of
``3190ca7`` rebased onto it, the clock wires held through every route
(``9e93eae``) and the sibling-lane cones of ``eco/patch.py``
(``6565727``). This record gives what the run had reached when it was
committed; the stages after it go on from the same build folder.

Patch
-----

``eco/patch.py`` against the base's synthesis and F14's final database:
310 changed endpoints, 13 new registers (the prefix flag in the ingress
skid and output registers, the top index's command, the dispatcher's four
slots and each lane's current and next command). The patched base equals
the revision at all 18,639 endpoints in the random simulation.

.. list-table::
   :header-rows: 1

   * - derivation
     - cells added
     - stop status cone, lanes 0 / 1 / 2
   * - each lane's own synthesis (``c21856d``; the first attempt of this
       run, stopped in its ECO stage before the route)
     - 316 (limit 300)
     - 56 / 49 / 108
   * - a lane's cone may come from a sibling lane (``6565727``)
     - 277
     - 52 (from lane 1) / 50 (own) / 76 (from lane 1)

The lanes are one RTL module, synthesised once a lane, and lane 2's
synthesis of the key compare shares fewer nets with its base synthesis
than the others do. The sibling form copies another lane's cone with its
registers and memories swapped for the lane's own, and is taken only where
its simulated word equals the lane's own net. The first form of that code
named the copied nets after the source lane alone, so lane 2's copy of
lane 1's cone took the nets of lane 0's copy: the end-to-end check failed
it on lane 2's stop status and filter result, and the nets now carry both
lanes' numbers.

ECO stage
---------

``eco/apply.tcl`` on F14's ``final.odb``: 186,424 fillers removed, 277
cells added and 54 removed, no base cell moved or resized, the new cells
at most 24.2 um from their anchors; 599 nets changed. Each new flop hangs
from the leaf driver of its register's clock gate and joins the chain of
its neighbour (13 ``chain_follower`` lines, which
``signoff/sst_lookup_eco_a.toml`` now lists, ``722f7d3``).

Clock wires: 5,424 clock nets kept their routed wires as FIXED paths
through the full reroute; the 13 clock nets that gained a new flop were
routed with the signal nets. Global route: clk setup +17.3 ps at SS, hold
by the estimate -1.8 ps at FF on 5 clk endpoints and -15.8 ps on one
``dma_clk`` endpoint, which the repair stages take up after extraction.

The full detailed route of the 99,920 other nets took 14 passes and 2
hours 6 minutes, 16 minutes of them paused while the base's sign-off ran
(`f14_closure.rst <f14_closure.rst>`_), with a peak of 42.0 GB: 35,539,
4,462, 2,629, 415, 185, 116, 99, 99, 7, 7, 7, 2, 2 and 0 markers. The
first pass took 27 minutes and the second 40. Run A2's full reroute, on
another machine with the clock nets routed again too, took 63 minutes for
13 passes. The ECO stage's report after the route: clk setup +5.0 ps at
SS, hold -7.0 ps at FF on 3 clk endpoints, ``dma_clk`` +247.0 and +8.6
ps, ``hclk`` +596.1 and +15.6 ps; 101,521 standard cells, SLVT 12.0%.

Slew and repair stages
----------------------

- Extraction of the route (98 s), then the slew stage (378 s): 77 and 18
  drivers swapped to SLVT over two rounds, 3 swaps undone by the hold
  guard; 88 pins on 14 nets stayed over 320 ps by the flow's reading.
- First repair stage (444 s): 15 setup swaps (clk setup +5.0 to +12.6 ps
  at SS); slew on 14 nets over 304 ps: 7 register-driven nets took a
  buffer beside the register (the new flop ``gen_lane[0].u_lane/
  next_cmd[208]``, lane 1's ``seq_offset[4]`` and ``restart_q[89]``, and
  four of ``u_fetch_arbiter.fetch_data``), 4 drivers took twice the drive,
  2 a buffer beside them; one capacitance buffer (``eco_a_gate_434``,
  22.96 of 23.04 fF); 7 hold buffers, clk hold -7.0 to +4.2 ps at FF on
  its estimate. 17 cells added, 4 resized, 44 nets to route. With the
  patch's 277 the revision stands at 294 added cells of its 300, before
  the second pass.
- One of the 14 nets, ``gen_lane[2].u_lane/net7078``, is a branch of the
  ``scan_mode`` tree: ``wire7094`` (BUFx16f) drives the test enables of 76
  clock gates, and a probe on the extraction read 450 to 666 ps at those
  pins at SS. Its slew stage swap and its repair were both refused (the
  repair's setup floor read -1,381.6 ps from ``scan_mode`` with that
  port's case analysis lifted for the pick). ``scan_mode`` is a constant
  in both sign-off modes, so sign-off does not judge this net's slew; the
  pick still takes it because it lifts the case analysis to see the scan
  links. F14's base closure stage did not see the net over 304 ps.

Route, second pass and final stage
----------------------------------

The same build folder went on at ``053762d`` (``make eco-a-layout
THREADS=10 CPUS=0-9``): the route of the 44 nets reached 0 markers in 6
passes (377, 44, 24, 11, 11 and 0; 2,714 s, peak 39.9 GB), its extraction
took 95 s, and the second repair pass (358 s) found no setup, slew, hold
or capacitance to mend and added nothing. The final stage (290 s) read
clk setup +12.6 ps at SS and hold +4.8 ps at FF; 101,538 standard cells,
SLVT 12.1%. The revision stood at 294 added cells.

Sign-off
--------

``make eco-a-signoff THREADS=12`` on that database: ``SIGNOFF FAIL``, 26
checks passed, ``lvs``, ``routing`` and ``electrical`` failed
(`a5_signoff.txt <a5_signoff.txt>`_). Setup +12.6 ps at SS and hold +4.8
ps at FF passed, as did ``frozen`` (294 cells added), ``equiv``, ``rtl``,
``drc``, ``gatesim``, the bench (prefix hold 129 cycles), coverage and
mutants. The failures:

- Four shorts on M2 between held clock leaf wires and four of the new
  flops (``u_cmd_ingress.out_cmd[155]``, lane 0's ``cur_cmd[208]`` and
  ``next_cmd[208]``, lane 2's ``cur_cmd[208]``): their internal M2 shapes
  or their scan enable pins. The route held the clock wires as FIXED
  paths and marked nothing there.
- One corner spacing on M4 between ``clknet_0_clk`` and ``net5893``, which
  the route had not marked either.
- 60 pins over the slew limit at SS (59 at TT and FF), up to 659.5 ps: the
  test enables of lane 2's clock gates on ``gen_lane[2].u_lane/net7078``,
  the net that the repair stage had refused to buffer. Sign-off read
  these pins in both modes, in which ``scan_mode`` and ``scan_en`` are
  held constant.

The scan shift (16 chains, 14,608 flops, two seeds, 0 mismatches), the
views with their read-back and the four-state reset check passed on this
database. Run A6 (`a6_eco_a_mend.rst <a6_eco_a_mend.rst>`_) takes it
through the mend stage that ``0cd2080`` adds.
