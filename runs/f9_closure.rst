Run F9: the ECO stage with slew repair on extracted wires, and its sign-off
==========================================================================

Run F9 took run F6's ``12_eco_vt.odb`` (RTL of ``5b62544``) through the
ECO stage of flow ``99aff99`` and the final stage, and signed off the
result. It is F8's stage with the two fixes that F8's sign-off asked for
(`f8_eco_full_route.rst <f8_eco_full_route.rst>`_):

* **Reset input in shift mode.** Two more BUFx2 go ahead of the reset
  synchroniser's first stage (``insert_buffer``), because the ECO's
  functional session can't see that path's shift-mode hold.
* **Slew on extracted wires** (``flow/slew_procs.tcl``). After setup and
  hold repair, the nets with a pin over 85% of the 320 ps limit on the
  extracted wires are repaired again. Every other net and cell is held by
  dont_touch, and the estimate has three times the platform's signal
  resistance. The worst net in F8 had an extracted slew 2.9 times its
  estimate.

ECO stage
---------

``make eco THREADS=10 CPUS=0-9``, 5,103 s (log ``12_eco.log``). Up to
hold repair the stage matches F8's: the port register leaf moved (56.1
to 44.6 ps), 101 slew buffers, 2,053 hold buffers, and +15.0 ps of hold
and +12.4 ps of setup in the estimate. Then:

* 2 buffers ahead of ``u_reset_sync.stage1_q``;
* 654 pins over 272 ps on 217 nets; on the scaled estimate 93 of those
  nets missed, and they took 178 buffers;
* legalisation of 2,354 new and resized cells, 27.5 um at most;
* 4,311 changed nets; detailed routing of the whole block from the
  guides, 70 minutes at 10 threads, peak 41.6 GB. Violations by pass:
  35,834, 6,718, 5,699, 753, 213, 121, 106, 64, 35, 24, 5, 5, 0.

Final stage on the extracted wires (``final.log``): setup +13.1 ps, hold
+6.9 ps on ``clk`` and +15.0 ps on ``dma_clk`` and ``hclk``. There are
100,522 standard cells, 5,556 of them hold buffers, on 40,651 um2 (52%).
The SLVT share is 11.7%. The compare-and-advance loop has +278.3 ps at SS
(review R13: 40 or more).

Sign-off
--------

``make signoff-full THREADS=12 CPUS=0-11`` (``signoff run
signoff/sst_lookup.toml -j 12 --record``), 2,453 s, excerpt in
`f9_signoff.txt <f9_signoff.txt>`_, figures in ``signoff.csv``. Verdict
``SIGNOFF FAIL``: 26 checks pass. Slack failed only because its pending row
had nothing left to cover (every item passes), and electrical is open on
slew. The pending row for slack is now removed. With the rows as
committed, ``signoff run --only slack,electrical`` on the same database
passes slack (36 of 36 items) and leaves electrical open, ``SIGNOFF
PARTIAL`` (end of the excerpt).

.. list-table::
   :header-rows: 1

   * - check
     - run F8
     - run F9
   * - setup, func, SS / TT / FF
     - +7.9 / +204.4 / +292.0 ps
     - +13.1 / +202.5 / +289.9 ps
   * - hold, func, SS / TT / FF
     - +27.7 / +19.5 / +5.2 ps
     - +28.5 / +19.1 / +6.9 ps
   * - hold, shift, SS / TT / FF
     - +17.8 / +5.6 / -3.7 ps (``rst_n``)
     - +28.5 / +19.1 / +6.9 ps; ``rst_n`` no longer the worst
   * - slew, SS / TT / FF
     - 79 / 39 / 44 pins
     - 14 / 0 / 4 pins; worst ``_14502_/C1`` 371 ps at SS, and at FF
       the scan enables of command pin registers by under 1 ps (320.7 ps)
   * - capacitance
     - passes
     - passes (19.5 fF worst, limit 23.0)
   * - clocks
     - pass
     - pass: ``clk`` port registers 46.6 ps from the mean at SS (limit
       58.8), ``dma_clk`` 38.2 ps (limit 50), clock-pin slew 33.8 ps at TT
   * - routing, DRC, LVS
     - pass
     - pass: 0 router violations, 0 shorts, 0 opens of 104,343 nets
   * - IR drop VDD / VSS
     - 2.23% / 2.22%
     - 2.23% / 2.22%
   * - power at TT, workload
     - 139.0 mW
     - 139.0 mW
   * - mutants, all / control
     - pass
     - 27 of 30 (90%), 15 of 20 (75%)
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%

Bench, equivalence, the RTL comparison, gate-level simulation, the
crossings, exceptions, constraints and the SDC pass as well.

The slew pins left: 7 of the 14 at SS are on nets that the repair chose
and left as they were in F8 (``_24931_/A1`` 368 ps, ``_25602_/A`` 367 ps).
A scratch session on F9's database read their drivers' output slews on
the extracted wires: a BUFx2, an AND2x2 or an AO22x1 driving a long two- or
three-pin net (``fetch_req_data[3]``, ``lane_res_data[94]``,
``lane_sticky[7]``) already gives 280 to 334 ps. So the drivers' load
matters as much as the wire resistance. The scaled estimate kept the
platform's capacitance, and the two were not compared. The next attempt
scales the capacitance as well, or sizes these drivers on the extracted
wires.

Own scripts
-----------

On F9's final database and netlist, run beside the sign-off on three
cores:

* ``make floorplan-check-final``: passes (utilization, the frozen outline,
  routing layers, scan chains by clock, SLVT share 11.7% of 100,522
  cells);
* ``make power-sources-check``: the committed bump points match the grid;
* ``make scan-shift``: all 16 chains (14,598 flops) shift with no mismatch
  for two seeds;
* ``make scan-shift-bad``: fails on the swapped chain file, as it must;
* ``make reset-x`` passes (2,512 samples) and ``make reset-x-bad`` fails
  on its lost reset (1,700 unknown samples), as it must;
* ``make views``: every view of the base written, and the read-back check
  passes (113 unannotated drivers, none with a load); ``make
  views-check-bad-spef`` fails on the SPEF without one loaded net, as it
  must.

The bench at four lanes (``make bench-lanes``) was not run.
