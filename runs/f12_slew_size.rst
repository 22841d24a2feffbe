Run F12: the sizing stage on run F11's databases
================================================

Run F12 is run F11 with the sizing stage of ``5f19807``
(``flow/route_slew_size.tcl``) between the slew stage and the final stage.
It started from F11's ``12_slew_vt.odb`` and ``12_eco_rc.spef``, which the
cache kept, with the flow of ``7f5e0fa``: ``make slew_size THREADS=10
CPUS=0-9``, then ``make gds THREADS=12 CPUS=0-11`` (log of the chain in
``12_slew_size.log``, ``final.log`` and ``gds.log``). A first start was
stopped with the session in the router's second pass; this run started the
stage again from its input.

The stage
---------

The stage reads each net with a pin over 95% of the 320 ps slew limit at
SS on the extracted wires and gives its driver the same function and
flavour at twice the drive or more. Here it picked two drivers, both
already at SLVT:

.. list-table::
   :header-rows: 1

   * - driver
     - from
     - to
     - worst hold through it at FF
   * - ``_14096_``, driver of net ``_06607_``
     - BUFx2
     - BUFx4
     - 47.8 to 37.0 ps
   * - ``gen_lane[0].u_lane/_31546_``
     - AND2x2
     - AND2x4
     - 110.9 to 100.6 ps

The hold guard undid neither. Only the two resized cells were legalised
(every other cell locked), which changed 5 nets. Those nets lost their
wires and the router ran on the block with every other wire kept:

* pin access: no pin without an access point (335,552 pins);
* pass 0: 21 markers, 17 minutes;
* pass 1: 0 markers, 13 minutes;
* detailed route 30 minutes in all, peak 41.2 GB; the stage 2,488 s.

No DRT-1231 stop came, so the stage's retry and its full reroute were not
used. Setup and hold at the stage's end equal F11's (+14.7 ps setup, +5.8
ps hold at FF), as do the final stage's figures: 100,402 standard cells,
SLVT 11.7%, loop +283.3 ps at SS. The final stage took 253 s and the GDS
about 4 minutes.

Sign-off
--------

``make signoff-full THREADS=12 CPUS=0-11`` (``signoff run
signoff/sst_lookup.toml -j 12 --record``) on F12's final database ran
every check. The electrical check found nothing over its limits at any
corner in either mode:

.. list-table::
   :header-rows: 1

   * - corner
     - worst slew (limit 320 ps)
     - worst capacitance (limit 23.04 fF)
   * - SS
     - 309.1 ps at ``_24959_/A``
     - 18.42 fF at ``gen_lane[1].u_lane/_30839_/Y``
   * - TT
     - 291.2 ps at ``gen_lane[1].u_lane/_32551_/A``
     - 18.46 fF
   * - FF
     - 297.9 ps at ``gen_lane[2].u_lane/u_searcher.index_slots[179]/SE``
     - 19.18 fF at ``gen_lane[1].u_lane/_22472_/Y``

The run's verdict was still ``SIGNOFF FAIL`` with 27 checks passing,
because its only failing item was the pending row ``sst_lookup:electrical``
itself: a row with nothing failing under it fails the run. The row was
removed and ``make signoff-full THREADS=12 CPUS=0-11`` ran again on the
same database, 2,535 s to its last check: ``SIGNOFF PASS``, 28 checks
passing and frozen, antenna, rebuilt, levels, faults and record with
nothing to judge (excerpt in `f12_signoff.txt <f12_signoff.txt>`_,
figures in ``signoff.csv``). The layout picture is
`f12_layout.png <f12_layout.png>`_.

The other figures of the first run, equal to F11's where F11 had them:

.. list-table::
   :header-rows: 1

   * - check
     - run F12
   * - setup, func, SS / TT / FF
     - +14.7 / +185.6 / +274.7 ps
   * - hold, func and shift, SS / TT / FF
     - +29.2 / +19.6 / +5.8 ps
   * - port registers from the mean, SS
     - ``clk`` 42.2 ps (limit 58.8), ``dma_clk`` 27.2 ps (limit 50),
       ``hclk`` 5.4 ps
   * - clock-pin slew at TT
     - 33.7 ps
   * - routing, DRC, LVS
     - pass: 0 router violations, 0 shorts, 0 opens of 104,254 signal
       nets, 258 deck rules
   * - IR drop, VDD / VSS
     - 2.17% / 2.16%
   * - power at TT, bench workload
     - 139.0 mW
   * - placed cells, utilization
     - 100,440 (macros included), 52.0%

Own scripts on F12's final database and netlist, on cores 12 to 14 beside
the first sign-off: ``make views``, ``views-check-bad-spef``,
``floorplan-check-final``, ``scan-shift``, ``scan-shift-bad``,
``power-sources-check``, ``reset-x`` and ``reset-x-bad`` each ended with
status 0, the bad cases failing as they must (logs read after the run).

The slew class, attempt by attempt
----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - slew pins over 320 ps at SS
   * - F6
     - on global-route parasitics, two passes
     - 222
   * - F8
     - on the routed wires, new nets unestimated
     - 79
   * - F9
     - nets over 85% of the limit, three times the wire resistance
     - 14 (and 4 at FF)
   * - F10
     - SLVT swaps on the extracted wires
     - 3, on constant nets
   * - F11
     - local ties for constant nets far from their tie
     - 3, on one switching net
   * - F12
     - twice the drive, changed nets routed again
     - 0
