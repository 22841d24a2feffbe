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
