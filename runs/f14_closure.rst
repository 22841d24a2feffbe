Run F14: the base's closure stage and sign-off
==============================================

Run F13 (`f13_searcher_repair.rst <f13_searcher_repair.rst>`_) laid the
base out from ``775bc51`` to its final database, and its sign-off failed
hold at FF by 1.3 ps on one scan input and slew at SS on 4 pins. Both came
after the last stage that repairs on extracted wires. ``c21856d`` adds a
closure stage after the sizing stage, and run F14 is ``make gds THREADS=10
CPUS=0-9`` at that commit on F13's databases: every stage up to the sizing
stage was up to date by its hash stamp, so the run began with the closure
stage.

The closure stage
-----------------

It runs ``eco/repair.tcl``, the revisions' repair script, on the sizing
stage's database and its extraction (``REPAIR_FROM=12_slew_size.odb``,
``REPAIR_SPEF=12_slew_size_rc.spef``), then routes the changed nets with
``eco/repair_route.tcl``, which holds the clock nets' wires as FIXED paths
through the route. The final stage reads ``12_closure.odb``.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - what it did
   * - extraction (``make closure_rc``)
     - 88
     - the sizing stage's database, in a session of its own
   * - repair (``make closure``)
     - 335
     - clk setup +5.6 to +15.7 ps at SS by 11 flavour swaps; 2 slew
       buffers (BUFx4 SLVT) beside the registers that drive the two nets
       over 304 ps (8 pins), ``gen_lane[2].u_lane/part_id[24]`` and
       ``gen_lane[1].u_lane/u_searcher.active_read[5]``; no capacitance
       pin over 95% of its limit (worst 17.54 of 23.04 fF); one RVT
       buffer ahead of ``u_result_arbiter.skid_data_q[71]/SI`` (hold
       -1.3 to +6.4 ps at FF, setup 927.2 ps there); 3 cells added, 6
       nets changed
   * - route (``make closure_route``)
     - 2,618
     - one detailed route of the 6 nets in a process of its own: 44
       markers after the first pass, 0 after the fourth; the machine's used
       memory peaked near 38 GB.
       Nearly all of the time is the router's pass over the whole block,
       not the 6 nets
   * - final stage and GDS
     - 351 and about 120
     - clk setup +15.7 ps at SS, hold +6.5 ps at FF (extracted, both
       corners); ``dma_clk`` +250.1 and +11.6 ps, ``hclk`` +596.4 and
       +15.5 ps; 101,295 standard cells, SLVT 12.1%

Sign-off
--------

``signoff run signoff/sst_lookup.toml -j 5 --record``, on cores 10 to 14
for its first 50 minutes and on all cores after that, took 6,077 s
(`f14_signoff.txt <f14_signoff.txt>`_, the ``sst_lookup`` rows of
``signoff.csv``)::

    SIGNOFF PASS sst_lookup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- setup +15.7 ps at SS (``u_data_ram1`` to ``u_searcher.keep_q`` in lane
  2), and met at TT and FF, in both modes;
- hold +6.5 ps at FF (``beat_data[56]`` into lane 1's filter RAM), in both
  modes;
- slew 299.3 ps at worst against 320 (a scan input in lane 1's searcher);
- routing: 0 opens in 105,145 signal nets, 0 shorts, 0 router violations;
  1,231,822 um of wire;
- DRC: 0 violations of the rules that are judged (123,008 markers lie in
  19 rules that stock blocks break too);
- LVS, equivalence, the RTL comparison, gate-level simulation, crossings,
  clocks, SDC, exceptions, grid, macros and corners pass;
- IR drop 2.28% (15.98 mV); power 138.95 mW;
- bench: 23.56 lookups a microsecond, lane hold 126 cycles at worst;
  coverage 100% of lines and branches; mutants 27 of 30, 14 of 20 in
  control logic.

The locked limits were beside the checkout, so ``lock`` passed in the run
itself.

An ECO layout shared the machine
--------------------------------

The sign-off ran beside ECO B's first attempt at its layout. The kernel's
out-of-memory killer ended ECO B's OpenROAD when its detailed route had
reached 28 GB and the sign-off's steps held about 18 GB (the machine has
47 GB). ECO A's layout then started with a watch that paused its
OpenROAD (SIGSTOP) once the machine's used memory passed 38 GB while the
sign-off ran, and let it go on when the sign-off ended: it was paused from
03:50 to 04:06. A detailed route of this block takes 35 to 41 GB however
few nets it routes, so a sign-off and a detailed route don't fit together.

Own scripts
-----------

Run on F14's final database with ``make`` on cores 10 to 13 while ECO A's
layout ran (`a5_eco_a_layout.rst <a5_eco_a_layout.rst>`_), each started
only while the machine had memory to spare:

- ``floorplan-check-final``: every rule passes (outline, utilisation at
  freeze, aspect, margins, halos, macro orientation, pin sides, routing
  layers, scan chains by clock, SLVT 12.1% of 101,295 cells);
- ``power-sources-check``: the bump points made again from the grid equal
  ``signoff/power_sources.toml``;
- ``scan-shift``: 16 chains, 14,595 flops, two seeds, 0 mismatches;
  ``scan-shift-bad`` fails on the swapped chain file, as it must;
- ``views``: the GDS, LEF, netlist, SPEF, six SDC views and three timing
  models, each read back in a fresh session; ``views-check-bad-spef``
  fails on the SPEF without one loaded net, as it must;
- ``bench-lanes``: the workload, index and review runs pass at four lanes.

The four-state reset check and its bad case run on the RTL in CI.

The picture is F13's (`f13_layout.png <f13_layout.png>`_): F14 adds 3
cells to it and moves none.
