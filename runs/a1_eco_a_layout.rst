Run A1: ECO A on the signed-off base, first layout
==================================================

``make eco-a-layout THREADS=10 CPUS=0-9`` with ``eco/apply.tcl`` of
``d936546`` on run F12's final database (``ECO_BASE_ODB`` and
``ECO_BASE_CHAINS`` at their defaults). The run was stopped in its sizing
stage once the ECO stage's timing had been read; it has no final
database, sign-off, views or scan shift simulation.

The patch
---------

``eco/patch.py`` between the base's synthesis and ECO A's: 310 changed
endpoints and 13 new registers, and its random simulation of the patched
base against the revision (65,536 vectors at 18,642 endpoints) differed at
none. On the database: 253 cells added (13 of them flops), 73 cells and 73
nets removed, 3 repair cells, no base cell moved or resized, the new cells
legalised with the base locked (largest move 11.3 um). 547 nets changed.

The new flops joined their registers' clock-gate leaves and the nearest
chains (``ECO chain`` and ``ECO chain_follower`` in ``12_eco.log``). The
lanes' ``next_cmd[208]`` and ``cur_cmd[208]`` went onto each lane's first
gate (``u_next_gate.u_icg``, ``u_cur_gate.u_icg``), 14 to 190 um from the
centre of their data, although each gate has 15 copies: ``string match``
read the brackets of ``gen_lane[0]`` as a character class, so no copy of a
lane's gate matched. The flops were then moved to that gate.

Routing
-------

Every signal wire was removed and the block routed again from the guides
of an incremental global route. That global route finished with
congestion (GRT-0115), which the base's own ECO stage did not report.
Detailed routing took 17 passes and 96 minutes (peak 41.4 GB) to 0
violations: 36,470, 7,136, 5,454, 697, 324, 189, 103, 71, 31, 25, 16, 9,
9, 1, 1, 1, 0.

Timing after the ECO stage, extracted
-------------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS / TNS
     - hold WNS at FF
   * - ``clk``
     - -554.4 ps / -51,193 ps, 195 endpoints
     - +7.1 ps
   * - ``dma_clk``
     - +239.9 ps
     - +14.3 ps
   * - ``hclk``
     - +585.6 ps
     - +15.1 ps

The worst path runs from ``u_cmd_ingress.pin_data_q[159]`` through six
patch gates to ``u_cmd_ingress.out_cmd[112]``. Its first net, ``_03220_``,
has five pins within 10 um of each other at the north edge (x 221 to 229
um, y 187 to 198 um) and reads 78.2 fF in the SPEF, with 1,053 ps of slew
at the flop's output; ``eco_a_gate_392`` drives 51 fF. The guides show
why: ``eco_a_net_393``, whose loads lie 14 um apart, has a guide that runs
down M5 from y = 191 um to y = 51 um, along M6 and back. The incremental
global route found no room for the new nets by the command ingress,
where the patch put most of its 253 cells, and sent them round detours
that the detailed router followed. The repair of the patch, on placement
parasitics before routing, had found no setup miss.

The slew stage then read 92 pins over 288 ps on 32 nets (29 SLVT swaps,
34 pins over 320 ps left) and the sizing stage resized 11 drivers, most
of them patch gates on those nets; the run was stopped there.

What changed for the next layout
--------------------------------

``eco/apply.tcl`` now global-routes a routed base from scratch after the
patch, as the base's route stage does, reads clk setup on the global
route's parasitics, and starts detailed routing only at -50 ps or better,
so that a layout like this one stops an hour and a half earlier. A lane's
gate copies are matched as strings. Run A2 is the next layout of ECO A.
