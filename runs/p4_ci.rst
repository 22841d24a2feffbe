Run P4: the CI flow on a clean copy
===================================

Run P4 ran ``make ci`` on a clean copy of commit ``666a855`` with an empty
``HOME``, 8 threads pinned to cores 0 to 7, as CI does. It took 1,031 s in
all: the bench, mutants, the four-state reset check and its bad case,
synthesis, the own stages through timing repair, the floorplan check and
its bad case, and the early sign-off on the repaired database. It ended
with exit 0.

Stage lines::

    FLOORPLAN cell_area_um2 9808.4 macro_area_um2 26190.4 core_um 397.656 x 196.560 die_um 401.760 x 200.880 utilisation 0.461
    STAGE pdn seconds 103
    STAGE global seconds 123
    TIMING clk     setup worst_slack_ps -241.7 tns_ps -20327.2 violating_endpoints 394
    STAGE place seconds 73
    TIMING clk     setup worst_slack_ps 43.7 tns_ps 0.0 violating_endpoints 0
    TIMING dma_clk setup worst_slack_ps 237.9 tns_ps 0.0 violating_endpoints 0
    TIMING hclk    setup worst_slack_ps 661.1 tns_ps 0.0 violating_endpoints 0
    CELLS share_SLVT_pct 15.3
    STAGE repair seconds 84

Synthesis gave 68,535 logic cells (74,561 with buffers and ties), 13,707
flops and 48 clock gates, in 9,811 um2 of standard cells. Each lane is
about 19,700 cells and the shared logic 15,400.

Sign-off lines::

    PASS  bench        16 of 16 items passed, 58 s
    OPEN  mutants      0 of 2 items passed, 318 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
            fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent, 1 set aside)
    figures: bench_lookup_mps=24.35 bench_lane_hold_max=110
    PASS  constrained  19 of 19 items passed, 85 s   (early, on 9_repaired.odb)
    PASS  exceptions   3 of 3 items passed, 85 s
    PASS  sdc          22 of 22 items passed, 86 s

Compared with run P3 (commit ``0d918cb``), the placed slack before repair
is 57 ps better (-241.7 against -298.8 ps) with the router's registered
match, the lanes' write registers and the searcher's replicated selects,
and the repaired slack is 6 ps lower (+43.7 against +49.7 ps). The picture
``layout.png`` is this run's repaired database: the lanes still spread out
of their channels, which run R1 set out to fix.

Not run: hold, the clock tree, routing and every sign-off check after
placement.
