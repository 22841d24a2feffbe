Run A3: ECO A with the repair stage
===================================

``make eco-a-layout THREADS=10 CPUS=0-9`` from run A2's routed revision
(``build/eco_a/flow/results/12_eco.odb``, eco/apply.tcl of ``163edf8`` on
run F12's final database; `a2_eco_a_layout.rst <a2_eco_a_layout.rst>`_),
with the stages after the patch of this record's commit: extraction, the
slew stage, the repair stage (``eco/repair.tcl``), extraction of its
route, a second pass of the repair stage, the final stage and the GDS.
Then ``make eco-a-signoff THREADS=12`` on cores 0 to 11.

Why a repair stage
------------------

A2 missed at sign-off what the base had met: clk setup by 8.8 ps at SS,
dma_clk hold by 2.7 ps at FF and 10 slew pins at SS, all after the full
reroute that the revision needs. A probe on A2's final database with the
sign-off's SS parasitics named the drivers of the 10 slew pins: four
registers (SDFHx1 and SDFHx2) whose QN drives a long wire, three of them
scan links (``u_result_arbiter.res_tdata[173]`` to ``res_tdata[37]``,
lane 1's ``u_searcher.restart_q[31]`` to lane 0's ``cur_cmd[92]``, and
the new flop ``gen_lane[0].u_lane/next_cmd[208]`` to its follower
``next_cmd[97]``) and ``u_dma_pipe.stage2_q[60]``. The base's sizing
stage passes over registers, so it could not mend them.

Trials
------

1. The repair stage as first written (``3ce2855``): flavour swaps for
   setup, a delay buffer ahead of each endpoint under 4 ps of hold at FF,
   buffers on the register-driven nets by ``repair_design`` on those nets
   alone, a route of the changed nets, then the base's sizing stage on
   the new extraction. ``repair_design`` added no buffer with the
   registers held, and the stage's fallback put one SLVT BUFx4 beside
   each register. After the route of the 14 changed nets (35 minutes),
   the sizing stage's first report on the new extraction read clk hold
   -6.8 ps at FF on one endpoint (+5.0 ps before). The run was stopped in
   the sizing stage's route, since its input was to change.
2. The repair stage as committed: the register nets get their buffer
   directly, each scan input on such a net with under 40 ps of hold at FF
   before gets a delay cell (none had), the other drivers over 95% of the
   slew limit take a master of twice the drive (the base's sizing rule,
   with its hold guard), hold buffers come last, and one route serves all
   of it. The stage then runs a second time on the extraction of its own
   route, and the base's sizing stage is left out. The first attempt of
   this run stopped after its route: the script file was edited while
   OpenROAD was still reading it, and the session read a shifted line
   (``can't read "freed"``). It was run again from the start of the
   stage with the file unchanged.

Stage figures (trial 2)
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - extraction of A2's route
     - clk setup -8.8 ps on 5 endpoints; dma_clk hold -2.7 ps on 1
       endpoint; clk hold +5.0 ps
   * - slew stage (flavours)
     - 179 pins over 288 ps on 92 nets at SS; 97 drivers to SLVT; as A2
   * - repair, setup
     - 50 cells one flavour faster on 11 endpoints' paths; clk setup
       +11.1 ps, no hold path worse
   * - repair, slew
     - 29 pins over 304 ps on 19 nets; 4 register nets buffered (SLVT
       BUFx4 beside the register), no scan guard needed, 15 drivers
       resized (AND2x2 to AND2x4, INVx1 to INVx2, BUFx2 to BUFx4), none
       undone
   * - repair, hold
     - 3 RVT BUFx2 ahead of ``u_dma_pipe.stage2_q[218]``, ``[21]`` and
       ``[217]`` SI (-2.7, +0.1 and +3.0 ps); dma_clk hold +7.9 ps
   * - repair, route
     - 7 cells added, 15 resized, 49 nets without wires; 406, 9, 3 and 0
       markers, 22 minutes of routing (peak 41.3 GB), 1,837 s in all
   * - extraction of that route
     - clk setup +11.1 ps; hold clk +5.0, dma_clk +9.5, hclk +15.1 ps
   * - second repair pass
     - no setup or hold change; 2 nets over 304 ps: ``_31560_`` BUFx4 to
       BUFx8, ``_30517_`` (AND2x4) has no master of twice its drive; 2
       nets routed again, 10 and 0 markers, 1,804 s
   * - final stage
     - setup clk +11.1, dma_clk +251.3, hclk +588.9 ps; hold clk +5.0,
       dma_clk +9.5, hclk +15.1 ps; 100,592 standard cells, SLVT 11.8%;
       compare-and-advance loop +266.2 ps at SS

Sign-off
--------

``SIGNOFF PASS sst_lookup_eco_a: 29 passed`` (antenna, rebuilt, levels,
faults and record not applicable), 1,933 s to its last check; excerpt in
`a3_signoff.txt <a3_signoff.txt>`_, figures in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - run A3
     - run A2
   * - ``frozen`` (logic, pins, outline, clock tree kept)
     - passes: 263 cells added (goal 300), 73 removed, 147 resized, 14
       moved (goal 1,500), 67,740 nets rerouted
     - passes: 256, 73, 98, 14, 67,732
   * - setup, func, SS / TT / FF
     - +11.1 / +200.8 / +288.6 ps
     - -8.8 / +200.8 / +288.6 ps
   * - hold, SS / TT / FF, both modes
     - +28.0 / +18.0 / +5.0 ps
     - +28.0 / +7.5 / -2.7 ps
   * - slew, worst at SS / TT / FF (limit 320 ps)
     - 309.7 / 296.7 / 298.6 ps, no pin over
     - 10 pins over at SS (377.8 ps)
   * - capacitance, worst (limit 23.04 fF)
     - 20.8 fF at SS, 21.3 fF at FF
     - 21.3 fF
   * - port registers from the mean at SS
     - ``clk`` 48.4 ps (limit 58.8), ``dma_clk`` 32.8 ps (limit 50),
       ``hclk`` 5.7 ps
     - 48.4, 32.9, 5.7 ps
   * - clock-pin slew at TT
     - 33.3 ps (limit 60)
     - 33.3 ps
   * - routing, DRC, LVS
     - pass; 0 router violations
     - pass
   * - IR drop; power at TT
     - 2.17% / 2.16%; 139.0 mW
     - 2.17% / 2.16%; 139.0 mW
   * - ``mutants``
     - 26 of 30 (86.7%), 17 of 20 in control logic (85%)
     - failed on the ``sync_cell`` keep entry
   * - ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage``
     - pass; bench 23.56 lookups a microsecond, lane hold 126 cycles,
       prefix hold 129 (row ``eco_a_prefix_hold``)
     - pass

Own scripts on A3's final database: ``make eco-a-scan-shift`` (16 chains,
14,611 flops) passes, ``make views-eco-a`` writes and reads back every
view, and ``make eco-a-reset-x`` passes on the revision's RTL.
The picture is `a3_layout.png <a3_layout.png>`_.

What stays open
---------------

The cause of trial 1's -6.8 ps hold endpoint was not found: the stage's
log printed no path, and the run was stopped before its final report.
Trial 2's route gave no such endpoint, and the second pass exists to mend
one should a route give it. The trial-1 stamp of ``12_repair.odb`` is
gone with it; the release run rebuilds every stage from an empty folder.
