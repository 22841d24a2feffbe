Run F1: first full pass
=======================

Run F1 took commit ``48331e3`` from synthesis through the clock trees,
global routing and detailed routing with every miss left in, as the
baseline that closure works from. Synthesis through timing repair and the
tree ran at 8 threads on cores 0 to 7, routing at 14 threads on cores 0 to
13. The placed stages repeat run P4 exactly (+43.7 ps on clk after repair).

Clock trees
-----------

The 19 macro clock pins leave the clock before ``clock_tree_synthesis`` and
each gets a BUFx12f beside its pin after it (run T1 has the variants). The
tree stage then repairs setup at SS and hold at FF over placement
parasitics::

    [INFO RSZ-0032] Inserted 7235 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    TIMING clk     setup worst_slack_ps 11.3 tns_ps 0.0 violating_endpoints 0
    TIMING clk     hold worst_slack_ps -88.4 tns_ps -4385.3 violating_endpoints 232
    TIMING dma_clk hold worst_slack_ps -64.6 tns_ps -524.9 violating_endpoints 15
    CELLS standard_cells 100170
    CELLS share_SLVT_pct 12.8

A first attempt stopped at the 10% buffer cap (RSZ-0060, 9,445 buffers,
-122.8 ps left), so the cap is now 25% of the instances. Most of the hold
buffers sit on the fakeram inputs, which need 50 ps of hold, and on scan-in
pins between neighbours clocked up to 150 ps apart.

Global routing
--------------

The first global route ran 25 of its 50 overflow iterations in 25 minutes
and was stopped. The second restarted its overflow loop after dropping each
clock net's non-default rule (GRT-0273), about ten minutes a net, and was
stopped too. The 123 rules are now removed before routing, the loop ends
after 10 iterations, and routing goes on through the overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1445116        369257           25.55%             2 /  0 / 53
    M4             1452741        325276           22.39%             3 /  0 / 184
    M6             1396193        423559           30.34%             2 /  0 / 587
    Total          9247999       2468047           26.69%             9 /  3 / 832
    [WARNING GRT-0115] Global routing finished with congestion.

Of the 828 overflowed edges' overflow, 748 lie in the shared channel's upper
half (x 200 to 250 um, y 100 to 200 um), all horizontal, where the
command and result pins of the north edge, the top index's separator
memories and the parts of every lane that left their channels meet.

Timing on global-route parasitics, both corners::

    TIMING clk     setup worst_slack_ps -831.6 tns_ps -325214.0 violating_endpoints 1647
    TIMING dma_clk setup worst_slack_ps 39.7 tns_ps 0.0 violating_endpoints 0
    TIMING hclk    setup worst_slack_ps 632.3 tns_ps 0.0 violating_endpoints 0
    TIMING clk     hold worst_slack_ps -442.9 tns_ps -373447.8 violating_endpoints 4282
    TIMING dma_clk hold worst_slack_ps -182.0 tns_ps -14927.2 violating_endpoints 425

The worst setup path starts at lane 0's searcher ``handle[7]``, whose flop
drives 61 fF at a 689 ps slew, and whose clock comes 240 ps late from one
net of the clock gates' trunk (``clkbuf_1_0_0_clk``), which the tree builder
had sized against the M5 estimate. Lane 0 holds the worst 391 endpoints:
the picture shows most of it placed in lane 1's channel and in the shared
channel, while its own channel is nearly empty.

``repair_design`` on global-route parasitics had not finished its first pass
after ten minutes, so the pass skips repair on routes and goes to detailed
routing as it stands.

Detailed routing
----------------

The first detailed route at 14 threads took 18 minutes and up to 40 GB for
its first iteration, which ended with about 42,000 violations. It would not
have finished with sign-off inside the session, so it was stopped in its
second iteration and restarted with a cap (``-droute_end_iter 3``, which
runs iterations 0 to 3). That run took 60 minutes (peak 42.8 GB)::

    iteration 2: [INFO DRT-0199]   Number of violations = 9019.
    iteration 3: [INFO DRT-0199]   Number of violations = 2135.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     81      0     52      0      7      0      2      0
    EOL                  0     50      0     67      0     67      0     18      0      3      0      0
    Metal Spacing        3     48      0    152      0     56      0     13      0      3      0      0
    Short                0    212     10    142      3    123      0     21      1     11      0      1
    eolKeepOut           0    237      0    232      0    355      0     75      0     15      0      3
    Total wire length = 1425807 um.
    Total number of vias = 1229607.

The violations fell by three quarters in the last iteration, so more
iterations would have gone on lowering them; the first pass keeps them.

The router was still in its post-processing (DRT-0180) 18 minutes after
the last iteration, at the end of that session, so ``12_routed.odb`` was not
written. The route stage ran again in the next session (same four
iterations, same 2,135 violations, 61 minutes, peak 43.0 GB). The
post-processing and the stage's ``check_antennas`` then took 42 minutes
together on one thread. A stack sample during it
(``gdb -batch -ex "thread apply all bt"``) showed that thread in the
antenna checker's ``wiresToPolygonSetMap``; the scan enable's one net of
13,709 pins is the likely cause, and run F2 buffers it in placement. The
check found nothing, as the kit has no antenna rules.

Three classes of violation
--------------------------

1. Placement. The lanes leave their channels (lane 0 in lane 1's channel,
   all three in the shared channel), which gives the long lane wires behind
   the -832 ps setup and most of the 832 overflow in the shared channel.
2. The clock tree on routes. The gates' subtrees are balanced coarsely and
   the gates' trunk is long, so skew reads 626 ps for setup on routes, and
   port registers were -42 to +48 ps (clk) and -9 to +124 ps (dma_clk) from
   the mean at the tree stage.
3. Hold. 4,282 endpoints at FF on routes (-443 ps), after 7,235 hold
   buffers: fakeram inputs, scan-in pins between neighbours and input
   ports, made worse by the skew of the second class.

Unrepaired slews (a flop at 689 ps) and the scan enable, one buffer to
13,709 pins, will also show as electrical misses.

Final stage, GDS and sign-off
-----------------------------

The final stage first stopped in filler placement (``DPL-0050 No fillers
found for RVTN``): each threshold voltage has its own implant, and only the
LVT fillers were given. With every flavour's fillers and decaps it placed
187,698 fill cells, and the platform's stream-out wrote the GDS.

The stage's own timing report on the extraction, taken straight after
``extract_parasitics`` with both corners defined, read +110.4 ps of setup on
clk, where sign-off read -892 ps at SS. The final stage now writes the
SPEF and reads it back for each corner; the figures below are sign-off's.

``make -k signoff`` ran ``signoff run signoff/sst_lookup.toml -j 7 --record``
on cores 8 to 14. It was stopped after 40 minutes, before drc, mutants,
rtl, goals and the record had reported, because detailed routing of run F2
had started beside it and the two would have outgrown the machine's 47 GB.
What had reported (``signoff 1.6d``):

* passed: lock, design, coverage, bench, constrained, exceptions, sdc;
* failed only because their pending rows no longer had anything under them:
  antenna, size, placement, grid, equiv, power, parasitics, corners, macros,
  gatesim;
* structure: ``ahb_hresp`` is a constant output, and 16 AHB-Lite inputs are
  unread (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, 13 write-data bits). Each
  is by the specification and now has an ``[[allow]]`` entry with its
  reason;
* crossings: the shift-mode entry for ``rst_n`` matched nothing, since
  sign-off does not search the shift mode. It is removed;
* slack: setup at SS -892.3 ps (1,746 of 30,708 endpoints), at TT -422.2 ps;
  hold at FF -419.3 ps (4,393 endpoints), worst on scan-in pins between the
  dispatcher and lane 1; output hold -44.9 ps at FF on 66 of 694 outputs;
* clocks: port registers up to 336 ps from the mean on clk at SS (806 of
  1,257 over 58.8 ps) and 232 ps on dma_clk (312 of 576 over 50 ps);
  clock-pin slew up to 414.6 ps at TT (380 pins over 60 ps);
* electrical: slew up to 355.7 ns on scan-enable pins (17,218 pins over at
  SS), and 70 pins over 46.08 fF;
* ir: 3.65% on VDD (25.5 mV) and 4.37% on VSS (30.6 mV), against 3%, worst
  at a dma_clk buffer at (311.7, 100.2) um; the lowest M1 voltages cluster
  round the east through-bus band and the through bus's clock buffers at
  mid-height;
* lvs: 174 shorts, from the router's unresolved violations;
* routing: 2,064 markers in sign-off's own check.

Not run in F1: the scan shift simulation on the final netlist.
