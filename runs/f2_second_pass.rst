Run F2: lanes in their channels, scan enable buffered
=====================================================

Run F2 took run F1's netlist (synthesis is unchanged, and its netlist is
byte for byte the same) through the whole flow again with four changes,
each from a cause that run F1 showed:

* each lane's cells are held to their own channel for global placement
  (``flow/regions.tcl``, ``release_lane_regions`` in ``flow/common.tcl``);
* the scan enable is buffered in placement (``flow/detail_place.tcl``);
* the clock gates' tree is clustered within 40 um, not the builder's
  168 um (``flow/late_settings.tcl``);
* M6, the only horizontal layer over the macro columns, keeps 10% of its
  tracks back in global routing instead of 25% (``flow/global_route.tcl``).

Synthesis through the clock tree ran at 8 threads on cores 0 to 7, and
detailed routing at 14 threads on cores 0 to 13.

Lane regions
------------

Each lane gets an INCLUSIVE region over its channel, the full height of
the core, with the lane's cells in its group::

    REGION lane0 19645 cells of 2524 um2 in x 34.776 to 74.034, y 2.160 to 198.720, 33% of its area

Global placement held each lane to its channel (``f2_global_routed.png``;
compare ``f1_global_routed.png``). The legalizer failed on the regions,
though: with the stock search it stopped (``DPL-0017 cannot place
instance``) on one lane cell or another, with edges on the site grid too,
and with a search of 2,000 sites and 400 rows it placed every cell but
moved the groups to their regions' edges, for 51% more wire. Scratch runs
on the stitched database, in ``/var/cache`` and not committed, showed this.
So the regions guide global placement alone: they go before the first
legalisation. In the placement stage, after port buffering and electrical
repair, that legalisation moved cells 0.6 um on average and 29.2 um at most,
for 3% more wire.

Scan enable
-----------

Case analysis holds ``scan_en`` at 0, and ``buffer_ports`` and
``repair_design`` pass over a constant input; run F1 had one buffer on its
13,709 pins. The placement stage now lifts the case analysis for port
buffering and electrical repair, and reads the SDC again after them. A
first try that left the enable free for the whole flow timed it as data
in every clock's group (-2.7 ns on clk after placement) and was dropped.

Placement and the tree
----------------------

::

    after timing repair (placement parasitics, SS):
    TIMING clk     setup worst_slack_ps -30.6 tns_ps -30.6 violating_endpoints 1
    TIMING dma_clk setup worst_slack_ps 237.5
    TIMING hclk    setup worst_slack_ps 647.7
    CELLS standard_cells 82821, share_SLVT_pct 14.6

    after the tree and its repair (placement parasitics, SS and FF):
    TIMING clk     setup worst_slack_ps -93.3 tns_ps -148.9 violating_endpoints 3
    TIMING clk     hold worst_slack_ps 8.1   (dma_clk 9.4, hclk 9.7)
    [INFO RSZ-0032] Inserted 14369 hold buffers.
    CELLS standard_cells 98658, share_SLVT_pct 12.6

Hold repair closed at the tree stage this time, with twice run F1's
buffers (7,235, which had left -88.4 ps).

A tree variant with ``-delay_buffer_derate 0`` was measured in a scratch
session on the same database: the builder still inserted the same 61 delay
buffers, and every figure repeated to 0.1 ps, so the option is not used.
Before repair, the registers' clock arrivals at SS on placement parasitics
span 427 to 564 ps on clk (10th to 90th percentile 466 to 535 ps) and 311
to 442 ps on dma_clk.

Global routing
--------------

The first global route, with 25% of every layer's tracks kept back,
overflowed by 1,838 (M6 1,307, M4 511). Of its 1,580 congested places,
1,462 lay over the separator column and the west edge of the shared
channel in the upper half (x 200 to 225 um, y 100 to 200 um). With the
lanes in their channels, every bus between lanes 0 and 1 and the shared
units crosses the separator column, where M6 is the only horizontal layer.
Repair on routes then crashed in the legalisation between the incremental
route's start and end (signal 11 in ``GlobalRouter::addDirtyNet``), so it
stays off.

With M6 keeping 10% back, the second global route took 4 min 36 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1445003        314776           21.78%             1 /  0 / 9
    M4             1452741        277025           19.07%             2 /  0 / 85
    M6             1825002        557182           30.53%             2 /  0 / 190
    Total          9676695       2266774           23.43%             5 /  0 / 284

    timing on global-route parasitics, SS and FF:
    TIMING clk     setup worst_slack_ps -201.5 tns_ps -10840.6 violating_endpoints 317
    TIMING dma_clk setup worst_slack_ps 163.4
    TIMING hclk    setup worst_slack_ps 543.6
    TIMING clk     hold worst_slack_ps -160.7 tns_ps -122709.3 violating_endpoints 3590
    TIMING dma_clk hold worst_slack_ps -96.2 tns_ps -12629.8 violating_endpoints 378
    TIMING hclk    hold worst_slack_ps 6.8

Run F1 read -831.6 ps (TNS -325.2 ns) and 832 overflow at the same point.
The worst setup path runs from lane 2's ``data_buf`` to the enable of its
``u_cur_gate`` clock gate. The gate's clock arrives at 328 ps, and the
register's at 767 ps: the free register tree is padded by seven delay
buffers at its root, and one leaf net took 203 ps on routes. The clock tree
on routes is the next class to close.

Detailed routing, final stage and GDS
-------------------------------------

Detailed routing ran iterations 0 to 8 at 14 threads in about 55 minutes
(peak 40.6 GB)::

    iteration:  0      1      2     3     4     5    6    7    8
    violations: 39584  10779  9419  2709  1784  1291  949  880  791

Its post-processing took about two minutes, against run F1's 42, which
points at the scan enable's single net as F1's cause. The final stage
placed 185,514 fill cells and read its extraction back for each corner::

    TIMING clk     setup worst_slack_ps -236.2 tns_ps -27939.2 violating_endpoints 487
    TIMING dma_clk setup worst_slack_ps 148.7
    TIMING hclk    setup worst_slack_ps 485.0
    TIMING clk     hold worst_slack_ps -167.0 tns_ps -130790.1 violating_endpoints 3592
    TIMING dma_clk hold worst_slack_ps -121.5 tns_ps -19331.3 violating_endpoints 380

The compare-and-advance loop (review R13), from a lane's key register to
its key gate's enable, has +221.3 ps at SS in the same report (lane 1),
against the 40 ps that the later prefix stop needs.

Sign-off
--------

``make -k signoff THREADS=14 CPUS=0-13`` ran the whole ``signoff run`` with
``--record`` (``runs/signoff.csv``) and the own scripts on the final
database. Verdict ``SIGNOFF FAIL``. By check:

.. list-table::
   :header-rows: 1

   * - Check
     - Run F1
     - Run F2
   * - setup, SS
     - -892.3 ps, 1,746 endpoints
     - -276.3 ps, 548 endpoints (TNS -30.2 ns)
   * - hold, FF
     - -419.3 ps, 4,393 endpoints
     - -167.0 ps, 3,300 endpoints
   * - port registers from the mean, clk at SS
     - 336 ps, 806 of 1,257 over
     - 102 ps, 121 of 1,260 over
   * - port registers, dma_clk at SS
     - 232 ps, 312 of 576 over
     - 208 ps, 109 of 576 over
   * - slew, SS
     - 17,218 pins over, worst 355.7 ns
     - 1,035 pins over, worst 0.83 ns
   * - routing markers
     - 2,064
     - 784
   * - LVS shorts
     - 174
     - 97
   * - DRC markers in judged rules
     - not reached
     - 20 in 5 rules
   * - IR drop, VDD and VSS
     - 3.65%, 4.37%
     - 3.41%, 3.18%
   * - power
     - not reached
     - 134.3 mW

Lock, design, bench, coverage, constrained, exceptions and sdc pass. The
rows of ``signoff/pending`` under which nothing failed any more were
removed, which is what made antenna, size, placement, grid, equiv, power,
parasitics, corners, macros, gatesim, structure, crossings, goals and record
fail in this run. The worst setup path now starts at ``blk_tdest[0]``: 530
ps of input budget, then 790 ps through the block router's lane select and
five long-wire buffers to ``out_lane_q[2]``. New in this run, the rtl check
found four registers that synthesis merged with equal ones
(``fetch_req_data[66]`` and ``[131]``, ``wait_id`` bits of lanes 1 and 2),
which are not yet listed.

The routing markers and the DRC and LVS faults sit in two places: lane 0's
channel beside its index column's pins (x 63 to 69 um, y 84 to 92 um),
where the fakeram inputs' hold buffers crowd, and the north end of the
separator column (x 217 to 220 um, y 192 to 195 um), where AHB-Lite and
result pins meet.

Own scripts: the scan shift simulation passes on the final netlist (16
chains, 22,890 shift edges, two seeds, no mismatch) and fails on its
swapped chain file; the four-state reset check passes and fails on its bad
case; the floorplan check passes on the final database. The bump-point
check failed in this run on a recipe fault (the supply-file variable was
set for ``cd`` alone); fixed, it passes, and it fails when one bump point
in the committed file is moved by 1 um.

Repair on routes without the incremental route (run G1)
-------------------------------------------------------

A scratch session (``/var/cache``, not committed, 7 threads) repeated F2's
global route from ``10_clocked.odb``, which gave the same figures to
0.1 ps, and then repaired on global-route parasitics without
``global_route -start_incremental``::

    repair_design:  313 slew and 1 capacitance violations; 510 buffers, 163 resized
    repair_timing -setup:  433 endpoints, WNS -201.5 to -188.4 ps, endpoint TNS -10,688 to -260.9 ps,
                           3 endpoints left (the block router's lane select and lane 2's cur_gate enable)
    repair_timing -hold:   4,864 endpoints; no iteration past the first in 20 minutes

It was stopped there, so the legalisation and the second full route that
were to follow did not run. Setup and electrical repair on routes work
without the incremental route; hold repair on routes at this count does
not finish in the time of a stage, and belongs to an ECO on the routed
database after the tree is balanced.
