# Runs

Each run that decided something, failed ones too. Timing is setup at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainty, ideal
clocks and placement parasitics until the clock tree is built. Cells are
`signoff`'s logic cells (buffers and ties aside) of the synthesised
netlist; area is standard cells and macros after the stage.

| run | commit | stage reached | clk WNS (ps) | clk TNS (ns) | hold | overflow | DRC | cells | area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|---|
| S1 | `3a189a7` | synthesis | | | | | | 81,986 | 11,153 cells | first count, LANES = 3 |
| P2 | `7514688` | detailed placement | -235.0 | -31.8 | not run | not routed | not routed | 69,769 | 38,453 | [p2_placement.rst](p2_placement.rst) |
| R1 | `7514688` + lane regions | detailed placement, failed | | | | | | 69,769 | | [r1_lane_regions.rst](r1_lane_regions.rst) |
| R2 | `666a855` + lane regions and buffer groups | detailed placement, stopped | | | | | | 68,535 | | [r2_lane_regions.rst](r2_lane_regions.rst) |
| P3 | `0d918cb` + repair stage | timing repair | +49.7 (-298.8 before repair) | 0 | not run | not routed | not routed | | 38,411 | [p3_repair.rst](p3_repair.rst) |
| P4 | `666a855` | timing repair (the CI flow) | +43.7 (-241.7 before repair) | 0 | not run | not routed | not routed | 68,535 | 9,811 cells after synthesis | [p4_ci.rst](p4_ci.rst) |
| B2 | `7134225` | bench, 11 runs | | | | | | | | lookup_mps 24.35, lane_hold_max 110 |
| M1 | `0d918cb` | mutants | | | | | | | | 24 of 30 and 13 of 20 caught |
| M2 | `666a855` | mutants (in the P4 CI run) | | | | | | | | 23 of 30 and 12 of 20 caught |
| M3 | `332526c` | bench and mutants | | | | | | | | 24 of 30 caught, control bar met; lookup_mps 23.56, lane_hold_max 126 |
| E1 | `7514688` | early sign-off on P2 | | | | | | | | lock, placement (taps), constrained, exceptions, sdc pass |
| T1 | `f650d1b` | clock tree variants, before repair | | | -148.9 ps, 5,748 endpoints (flow's tree); 4,323 with the leaf balance | | | | | [t1_tree_study.rst](t1_tree_study.rst) |
| C1 | `2b0ffdb` | bench, coverage, mutants | | | | | | | | coverage 100% lines and branches; 24 of 30 and 15 of 20 caught; lookup_mps 23.56, lane_hold_max 126 |
| L4 | `48331e3` | bench at LANES = 4 (`tests/lanes`) | | | | | | | | workload, index and review pass |
| F1 | `48331e3`, routing at `d320e1e` | clock tree | +11.3 | 0 | -88.4 ps, 232 endpoints (FF, placement parasitics) | | | 100,170 standard cells | 39,969 | [f1_first_pass.rst](f1_first_pass.rst) |
| F1 | | global route | -831.6 | -325.2 | -442.9 ps, 4,282 endpoints | 832 | | | | as above |
| F1 | | detailed route, 4 iterations | | | | | 2,135 router violations | | | as above |
| F1 | routing and final stage at `93befaf` + the fill fix of `0aebe65` | sign-off, stopped before drc | -892.3 (SS) | -387.0 | -419.3 ps at FF, 4,393 endpoints | | 2,064 markers, 174 LVS shorts | | | as above; IR 3.65% VDD, 4.37% VSS |
| F2 | `f895089` | clock tree | -93.3 | -0.1 | +8.1 ps (FF, placement parasitics), 14,369 hold buffers | | | 98,658 standard cells | | [f2_second_pass.rst](f2_second_pass.rst) |
| F2 | | global route | -201.5 | -10.8 | -160.7 ps, 3,590 endpoints | 284 | | | | as above |
| F2 | | detailed route, 9 iterations, and sign-off | -276.3 (SS) | -30.2 | -167.0 ps at FF, 3,300 endpoints | | 791 router violations; 784 routing markers, 20 DRC markers, 97 LVS shorts | 98,658 standard cells | 13,573 cells | as above; IR 3.41% VDD, 3.18% VSS; 134.3 mW; `signoff.csv` |
| G1 | `69ff2dc` + repair on F2's global route in a scratch session | setup repair on routes, stopped in hold repair | -188.4 | -0.26 (endpoint TNS) | 4,864 hold endpoints, no progress in 20 min | | | | | [f2_second_pass.rst](f2_second_pass.rst) |
| M4 | `aa0c262` | bench and mutants, `--only bench,mutants` | | | | | | | | 25 of 30 and 15 of 20 caught (status_sync resend and control survivor 111 newly caught) |
| P5 | `48d80f0` + port registers | timing repair, one thread | +50.5 (-101.0 before repair) | 0 | not run | not routed | not routed | 70,012 | 10,092 cells after synthesis | [p5_port_registers.rst](p5_port_registers.rst); ports of F2 in `f2_port_paths.txt` |
| C2 | `48d80f0` + port registers | bench, coverage, four-state reset | | | | | | | | coverage 100% lines and branches; lookup_mps 23.56, lane_hold_max 126; `tests/reset_x` passes |
| T2 | `03a8e61` + leaf-level trees, scratch sessions on F2's repaired database | clock tree, before repair | | | -58.9 ps, 1,865 endpoints (balanced to the 95th percentile); 8,818 hold buffers | | | 96,230 standard cells | | [t2_leaf_level_tree.rst](t2_leaf_level_tree.rst) |
| T3 | `ee0ff5e` on F2's netlist | first global route, stopped in hold repair | -207.2 (before repair on routes) | -0.56 | -104.2 ps, 1,050 endpoints; 7,816 hold buffers at the tree | 457, at the north end of the separator column | | 95,550 standard cells | 39,878 | as above |
| Q1 | F2's netlist, configuration of `48d80f0` | rtl check alone | | | | | | | | fails on 4 registers that synthesis tied high; passes with their `[[retimed]]` entry, [q1_rtl_check.rst](q1_rtl_check.rst) |
| M5 | `48d80f0` + scan_mode pulses in `test=reset_core`, fetch port order in `test=backpressure` | bench and mutants, `--only bench,mutants` | | | | | | | | 27 of 30 and 16 of 20 caught (survivors 11 and 20 of M4 newly caught); lookup_mps 23.56, lane_hold_max 126 |
| F3 | RTL of `5b62544`, flow of `f0c3f23` | clock tree | +20.5 | 0 | +4.2 ps (FF, placement parasitics), 4,513 hold buffers | | | 97,280 standard cells | 40,307 | [f3_closure_pass.rst](f3_closure_pass.rst) |
| F3 | | second global route | -22.7 | -0.02 | -93.2 ps, 773 endpoints | 188 | | | | as above |
| F3 | | detailed route, 9 iterations, extracted | -61.7 | -0.33 | -96.6 ps, 883 endpoints | | 11 router violations | | | as above; the ECO stage was stopped in its incremental global route |
| T4 | `016f1c8` on F3's netlist, 2 threads | first global route | -106.4 (before repair on routes) | -0.69 | -27.0 ps, 272 endpoints | 13 (macro columns centred in the core's height) | | | | [doc/floorplan.rst](../doc/floorplan.rst) |
| T5 | `c47fc4d` on T4's repaired database | clock tree with the scan mode's case analysis lifted for electrical repair | -66.0 (before repair) | -0.53 | -69.2 ps, 672 endpoints before repair | | | | | test enables of 889 gate copies at 304 ps at most (F3: 1.47 ns); clock nets above the leaves up to 408 ps |
| F4 | RTL of `5b62544`, flow of `6e40e0e` | clock tree | +39.2 | 0 | +5.0 ps (FF, placement parasitics), 4,492 hold buffers | | | 97,300 standard cells | | [f4_closure_pass.rst](f4_closure_pass.rst) |
| F4 | | second global route | -18.5 | -0.04 | -21.3 ps, 174 endpoints | 17 | | 97,889 standard cells | | as above; first global route -9.8 ps hold on 9 endpoints (F3: -103.8 on 874) |
| F4 | | detailed route, 8 passes, extracted | -70.5 | -1.07 | -30.6 ps, 57 endpoints | | 0 router violations | | | as above; the ECO stage (`cc42c41`) was stopped in its detailed route |
| F4 | final stage from the routed database, `1f5c31c` | sign-off | -70.5 (SS) | -1.07 | -15.1 ps at FF, 56 endpoints (func); -32.2 ps, 57 (shift) | | routing, DRC and LVS pass | 97,889 standard cells | | as above; IR 2.22% VDD, 2.23% VSS; clk port window 63.8 ps; 447 slew pins; `signoff.csv` |
| E3 | `ca243ff`, scratch configurations | ECO B and ECO A on F4's tree database, `--only frozen,equiv` | | | | | | ECO B 95 cells added, ECO A 337 | | ECO B: every changed register proved, 69 filter hash registers undecided; ECO A: 11 registers differ |
| L5 | `422c087` + the model compiled at `-O0` | bench at LANES = 4 and 3 (`tests/lanes`) | | | | | | | | build 108.3 s on two cores (F4: past the 900 s time-out, 1,241.6 s for the bench's main coroutine at `-Os`); workload, index and review pass at both counts; [l5_lanes_build.rst](l5_lanes_build.rst) |
| E4 | `422c087` with E4's patch derivation, scratch configurations | ECO B and ECO A on F4's tree database, `--only frozen,equiv` | | | | | | ECO B 92 cells added, ECO A 273 | | both pass equiv (6 of 6) and frozen (9 of 9), ECO A passes rtl; [e4_eco_patches.rst](e4_eco_patches.rst) |
| F5 | ECO stage of `4f721c2` on F4's routed database | ECO repair and incremental detailed route, stopped | +11.4 (estimate) | 0 | +10.0 ps (estimate), 383 hold buffers | | DRT-1231 twice; passes 0 and 1 of the second attempt 22,606 and 6,447 markers | 704 new or resized cells | | [f5_eco_routes.rst](f5_eco_routes.rst) |
| F6 | RTL of `5b62544`, flow of `38cae1c`, new machine | clock tree | +39.2 | 0 | +5.0 ps (FF, placement parasitics), 4,492 hold buffers | | | | | [f6_route_passes.rst](f6_route_passes.rst); synthesis and tree equal to F4's |
| F6 | | first global route pass, after repair | +40.1 (-130.6 on the route before repair) | 0 | -7.3 ps clk (24 endpoints), -24.4 ps dma_clk (92) | | | | 40,429 (52%) | 635 slew buffers; port registers 54.6 to 41.8 ps; hold repair on the route stopped after 13 min without progress |
| F6 | | second pass, after repair | +50.3 (+17.4 on its route before repair) | 0 | -16.9 ps clk (124 endpoints), -29.4 ps dma_clk (63) | | | | 40,468 (52%) | 241 slew buffers, 54 cells resized for setup |
| F6 | | third global route | +40.7 (F4: -18.5) | 0 | -21.4 ps clk (161), -20.9 ps dma_clk (27) | 6 (F4: 17) | | 98,189 standard cells | 40,468 | detailed route started, not finished when committed |
| F6 | | detailed route, 8 passes, extracted | -10.6 | -0.04 | -21.0 ps clk (35 endpoints), -10.8 ps dma_clk (6) | | 0 router violations | 98,189 standard cells | | 59 min at 10 threads (F4: 132), peak 38.9 GB |
| F6 | `make eco_vt`, then `make gds FINAL_FROM=12_eco_vt.odb` | threshold-voltage ECO and final stage | +12.4 | 0 | as above | | | 153 cells to a faster flavour | | compare-and-advance loop +277.2 ps at SS |
| F6 | `656fa67`, `signoff run --only slack,clocks,electrical` | partial sign-off | setup passes at every corner | | -11.0 ps at FF (44), -13.1 at TT (3), -20.0 at SS (1); shift alike, reset synchroniser passes | | | | | clocks pass (port windows met); slew 222 pins at SS, 33 at TT; capacitance passes; [f6_signoff_partial.txt](f6_signoff_partial.txt) |
| F7 | ECO stage of `3d65a4e` on F6's `12_eco_vt.odb` | ECO repair and routing of the changed nets | +12.4 (estimate) | 0 | +10.0 ps (estimate), 416 hold buffers | | DRT-1231 on untouched flops' SE pins, twice | 101 slew buffers | | see F6's record; not finished |
| H1 | `38cae1c`, scratch session on F6's first-pass database | hold repair on global-route parasitics read from SPEF, stopped | +24.6 | | 649 endpoints, no progress line in 8 min | | | | | the file source does not make hold repair on a global route quick |
| V1 | `flow/vt_procs.tcl` of `38cae1c` and its later versions, scratch sessions on F6's tree database | threshold-voltage swaps, placement parasitics | +33.7 to +54.2 (60 ps margin, 323 swaps a path at a time) | | worst -47.2 ps after the setup swaps; -70.3 ps after RVT hold swaps, even with all of them undone | | | | | setup swaps work and leave hold as it was; hold swaps dropped from the stage |
| F8 | ECO stage of `6203e92` on F6's `12_eco_vt.odb` | ECO repair and full reroute from updated guides, final stage | +7.9 (extracted) | 0 | +5.2 ps clk at FF; 2,053 hold buffers (5,556 in all) | | 0 router violations after 12 passes, 69 min, 41.4 GB | 100,342 standard cells | 40,626 (52%) | [f8_eco_full_route.rst](f8_eco_full_route.rst) |
| F8 | `6203e92`, `make signoff-full` | full sign-off | +7.9 at SS; met at every corner | 0 | func passes at every corner; shift -3.7 ps at FF (`rst_n` into the reset synchroniser) | | routing, DRC, LVS pass | 73,448 logic cells | | SIGNOFF OPEN, 26 checks pass; slew 79 pins at SS; IR 2.23% / 2.22%; 139.0 mW; [f8_signoff.txt](f8_signoff.txt) |
| F9 | ECO stage of `99aff99` on F6's `12_eco_vt.odb` | ECO repair with reset buffers and extracted-slew repair, full reroute, final stage | +13.1 (extracted) | 0 | +6.9 ps clk at FF; 5,556 hold buffers | | 0 router violations after 13 passes, 70 min, 41.6 GB | 100,522 standard cells | 40,651 (52%) | [f9_closure.rst](f9_closure.rst); 178 slew buffers on 93 nets; loop +278.3 ps at SS |
| F9 | `99aff99`, `make signoff-full` | full sign-off | +13.1 at SS; met at every corner | 0 | passes in both modes at every corner (+6.9 ps at FF) | | routing, DRC, LVS pass | 73,448 logic cells | | SIGNOFF FAIL on the stale slack pending row alone, 26 checks pass; slew 14 pins at SS, 4 at FF; IR 2.23% / 2.22%; 139.0 mW; [f9_signoff.txt](f9_signoff.txt) |
| F10 | slew stage of `bb34cbe` on F9's `12_eco.odb`, then the final stage | slew stage and final database | +13.1 (extracted) | 0 | +6.9 ps clk at FF, unchanged by the stage | | | 100,522 standard cells | | [f10_slew_vt.rst](f10_slew_vt.rst); 48 drivers to SLVT; the stage's own check leaves 3 pins over 320 ps at SS, all loads of constant nets, and none at FF; SLVT 11.7%; loop +278.2 ps; the full sign-off did not finish and the databases were lost with the machine |
| L6 | `bb34cbe`, `make bench-lanes CPUS=12-14` | bench at LANES = 4 (`tests/lanes`) | | | | | | | | workload, index and review pass at four lanes |
| F11 | RTL of `5b62544`, flow of `8be443d`, new machine | clock tree | +39.2 | 0 | +5.0 ps (FF, placement parasitics), 4,492 hold buffers | | | | | [f11_rebuild.rst](f11_rebuild.rst); synthesis and tree equal to F4's and F6's |
| F11 | | third global route | +33.2 | 0 | -32.3 ps clk (38 endpoints) | 18 | | | | first global route -29.2 ps setup as F4 (F6: -130.6) |
| F11 | | ECO stage, slew stage, final stage | +14.7 (extracted) | 0 | +5.8 ps clk at FF; 6,494 hold buffers | | 0 router violations after 12 passes of the full reroute | 100,402 standard cells | 40,634 (52%) | 32 loads to local ties; 51 SLVT swaps; loop +283.3 ps at SS |
| F11 | `8be443d`, `make signoff-full` | full sign-off | +14.7 at SS; met at every corner | 0 | passes in both modes at every corner (+5.8 ps at FF) | | routing, DRC, LVS pass | 73,448 logic cells | | SIGNOFF OPEN, 27 checks pass; slew 3 pins at SS on one net (326.4 ps); IR 2.17% / 2.16%; 139.0 mW; [f11_signoff.txt](f11_signoff.txt), `signoff.csv` |
| F12 | sizing stage of `5f19807` on F11's `12_slew_vt.odb` | sizing stage, final stage | +14.7 (extracted) | 0 | +5.8 ps clk at FF | | 21 markers after the changed-net route's first pass, 0 after the second, no DRT-1231 stop | 2 cells resized (BUFx2 to BUFx4, AND2x2 to AND2x4), 100,402 standard cells | 40,634 (52%) | [f12_slew_size.rst](f12_slew_size.rst) |
| F12 | `7f5e0fa`, `make signoff-full` | full sign-off | +14.7 at SS; met at every corner | 0 | passes in both modes at every corner (+5.8 ps at FF) | | routing, DRC, LVS pass | 73,448 logic cells | | first run failed only on the stale pending row of the slew class (no slew pin over, worst 309.1 ps at SS); with the row removed SIGNOFF PASS, 28 checks; [f12_signoff.txt](f12_signoff.txt), [f12_layout.png](f12_layout.png), `signoff.csv` |
| A1 | `d936546`, `make eco-a-layout` on F12 | ECO A, ECO stage (full reroute from an incremental global route), slew and sizing stages; stopped | -554.4 (extracted) | -51.2 | +7.1 ps clk at FF | congestion (GRT-0115) | 0 router violations after 17 passes | 253 cells added, 13 flops | | new nets by the command ingress routed round detours of the global route; [a1_eco_a_layout.rst](a1_eco_a_layout.rst) |
| A2 | `163edf8`, `make eco-a-layout` on F12 | ECO A, ECO stage (fresh global route, full reroute), slew, sizing and final stages, GDS | +31.0 on the global route, -8.8 extracted | -0.0195 | -2.7 ps `dma_clk` at FF (1 endpoint) | congestion (GRT-0115) | 0 router violations after 13 passes (63 minutes) | 256 cells added, 14 moved | | [a2_eco_a_layout.rst](a2_eco_a_layout.rst), [a2_layout.png](a2_layout.png) |
| A2 | `9f72539` configuration, `make eco-a-signoff` | ECO A full sign-off | -8.8 at SS | -0.0195 | -2.7 ps at FF, both modes | | routing, DRC, LVS pass | | | SIGNOFF FAIL: 26 pass; slack, electrical (10 slew pins at SS) and mutants (a `sync_cell` keep entry with no instance) fail; frozen with `logic` passes; [a2_signoff.txt](a2_signoff.txt) |
| B1 | `017c58c`, `make build/eco_b/flow/results/12_eco.odb` on F12, then the slew stage | ECO B, ECO stage (fresh global route, full reroute), extraction, slew stage | -37.2 on the global route, -55.1 extracted (2 endpoints), -0.3 after the slew stage's 85 SLVT swaps | | +1.8 ps `clk` at FF | congestion (GRT-0115) | 0 router violations | 85 cells added, 9 flops, 7 repair cells; 100,493 standard cells | | the repair stage and sign-off wait for the next session |
| A3 | stages after the patch of this commit, on A2's `12_eco.odb` | ECO A, slew stage, repair stage twice, final stage, GDS | +11.1 (extracted) | 0 | +5.0 ps `clk` at FF | | 0 router violations after each changed-net route | 263 cells added, 147 resized, 14 moved; 100,592 standard cells | 14,128 cells | [a3_eco_a_repair.rst](a3_eco_a_repair.rst) |
| A3 | this commit, `make eco-a-signoff` | ECO A full sign-off | +11.1 at SS | 0 | +5.0 ps at FF, both modes | | routing, DRC, LVS pass | | | **SIGNOFF PASS**, 29 checks; no slew pin over (309.7 ps at SS); mutants 26 of 30; loop +266.2 ps; [a3_signoff.txt](a3_signoff.txt), `signoff.csv` |
| B2 | `a438052`, `make eco-b-layout` on B1's slew stage | ECO B, repair stage, stopped in its final stage | +10.7 (flow, before the route) | 0 | +4.5 ps `clk` at FF on the extraction after the route | | 375 markers from the fourth to the tenth pass of the changed-net route (202 shorts, 119 end-of-line keep-outs), between x = 150 and 250 um in the shared units, on the long nets of the resized OR3 `_14103_` and neighbours' kept wires; the stage saved the database all the same | 4 cells added, 14 resized | | the repair stage now judges the route by its report and routes again (`db847cd`); run again with it: 375 markers after the changed-net route, 375 after the 173 named nets were routed again, and the full reroute was running at the stop |
| B3 | `f76eb86`, `make eco-b-layout` on B1's slew stage, then `make eco-b-signoff` | ECO B, repair stage with its route in processes of its own, final stage, GDS, sign-off | +10.7 at SS | 0 | -9.5 ps at FF on an open net | | 0 markers after the DRT-1231 retry in a new process; 2 nets open | 96 added, 11 moved | | SIGNOFF FAIL, 24 pass (routing, lvs, parasitics, slack, electrical); 1 capacitance pin at 23.93 fF; [b4_eco_b_repair.rst](b4_eco_b_repair.rst), [b3_signoff.txt](b3_signoff.txt) |
| B4 | `cf6f3bc`, as B3 | ECO B, every unrouted net routed, capacitance step | +10.7 at SS | 0 | +4.5 ps at FF | | routing, DRC, LVS pass | 97 added, 11 moved | | SIGNOFF FAIL, 28 pass; 1 slew pin at 324.6 ps (the undone INVx2); [b4_signoff.txt](b4_signoff.txt) |
| B5 | `5a98ff7`, as B3 | ECO B, buffer where a resize cannot serve, full sign-off | +10.7 at SS | 0 | +4.5 ps at FF, both modes | | routing, DRC, LVS pass | 99 added, 11 moved | | **SIGNOFF PASS**, 29 checks; slew 297.7 ps, capacitance 18.99 fF worst; IR 2.17% / 2.15%; 139.0 mW; scan shift and views pass; [b5_signoff.txt](b5_signoff.txt), [b5_layout.png](b5_layout.png) |
| A4 | the commit that adds the record, with its two attempt patches over the ECO A tree | bench and `eco/patch.py`, no layout | | | | | | 938 and 800 added (goal 300) | | [a4_prefix_hold.rst](a4_prefix_hold.rst); both forms at `prefix_hold_max` 127 in the bench; the revision stays at 129 |
| RL1 | release run: `8821cd9` to the detailed route, `1475bb5` to the first views, `a96b336` from the sizing stage on | base sign-off and own scripts (ECO revisions still running) | +8.0 at SS | 0 | +8.8 ps at FF, both modes; 6,472 hold buffers | | 0 router violations; DRC, LVS pass | 100,361 standard cells | 40,293 cells and macros | **SIGNOFF PASS**, 27 checks (lock passed on its own); slew 316.1 ps worst; IR 2.19% / 2.16%; 139.0 mW; mutants 27 of 30; at `1475bb5` 17 slew pins over by the flow's count, mended by the load split; [rl1_release.rst](rl1_release.rst), [rl1_signoff.txt](rl1_signoff.txt), [rl1_layout.png](rl1_layout.png) |
| F13 | `775bc51` (the searcher repair), `make gds THREADS=10` with an empty build folder | base layout to the final database and GDS; sign-off partial: hold -1.3 ps at FF and 4 slew pins (338.3 ps) fail | +5.6 (final stage, extracted) | 0 | -1.3 ps at FF on one scan input (final stage); 7,072 hold buffers | overflow 2 on the third global route | 0 router violations after the ECO stage's full reroute and the sizing route; 4 pins over 320 ps on one net by the sizing stage's estimate | 101,292 standard cells | | [f13_searcher_repair.rst](f13_searcher_repair.rst); the clock-wire round trip on its `12_routed.odb` left all 5,437 clock nets identical |
| F14 | `c21856d`, `make gds THREADS=10` on F13's databases, then `signoff run signoff/sst_lookup.toml -j 5 --record` | closure stage (repair on the sizing stage's extraction, route of the changed nets), final stage, GDS, full sign-off | +15.7 at SS; met at every corner | 0 | +6.5 ps at FF, both modes; 1 hold buffer added | | 0 router violations after the route of 6 nets (44 minutes); routing, DRC, LVS pass | 101,295 standard cells, SLVT 12.1% | | **SIGNOFF PASS**, 28 checks; slew 299.3 ps worst; IR 2.28%; 138.95 mW; mutants 27 of 30; [f14_closure.rst](f14_closure.rst), [f14_signoff.txt](f14_signoff.txt), `signoff.csv` |
| A5 | `6565727`, then `053762d`, `make eco-a-layout THREADS=10 CPUS=0-9` on F14, then `make eco-a-signoff THREADS=12` | ECO A: patch (277 cells), ECO stage with the clock wires held, slew stage, two repair passes with their routes, final stage, GDS, full sign-off | +12.6 at SS | 0 | +4.8 ps at FF, both modes | | 0 router violations after the full reroute (14 passes, 2 h 6 min, peak 42.0 GB) and the repair route (6 passes); routing and LVS fail | 294 cells added (limit 300) | | SIGNOFF FAIL, 26 pass: 4 shorts between held clock wires and new flops, 1 corner spacing on M4 by `clknet_0_clk`, 60 slew pins at SS (659.5 ps) on a net of the test enables; [a5_eco_a_layout.rst](a5_eco_a_layout.rst), [a5_signoff.txt](a5_signoff.txt); 5,424 clock nets kept their wires, 13 rerouted |
| A6 | `0cd2080`, `make eco-a-layout THREADS=10 CPUS=0-9` on A5's build folder, then `make eco-a-signoff THREADS=12` | ECO A: mend stage (3 buffers on a test-enable net, 5 clock nets routed again), second repair and mend passes, final stage, GDS, full sign-off | +12.6 at SS | 0 | +4.4 ps at FF, both modes | | 0 markers after the mend route (3 passes); routing, DRC, LVS pass | 300 cells added by sign-off's count (limit 300), 1 moved | | **SIGNOFF PASS**, 29 checks; slew 298.6 ps worst; IR 2.33%; 138.9 mW; mutants 28 of 30; scan shift and views pass; [a6_eco_a_mend.rst](a6_eco_a_mend.rst), [a6_signoff.txt](a6_signoff.txt), [a6_layout.png](a6_layout.png), `signoff.csv` |
| B7 | `0cd2080`, `make eco-b-layout THREADS=10 CPUS=0-9` on F14, over two sessions | ECO B: patch (141 cells), ECO stage with the clock wires held, slew stage, two repair and two mend passes, final stage, GDS; `make eco-b-signoff` SIGNOFF FAIL on `electrical` | +14.1 (SS, sign-off) | 0 | +4.3 ps at FF (sign-off) | | 0 router violations after the full reroute (9 passes, 1 h 23 min, peak 42.0 GB) and each later route; routing, DRC and LVS pass | 157 cells added (sign-off) | | [b7_eco_b_layout.rst](b7_eco_b_layout.rst), [b7_signoff.txt](b7_signoff.txt); 1 slew pin, `_14158_/B1` 350.8 ps at SS, on a 155 um wire that a BUFx4 beside its OR2x4 driver did not mend |
| B8 | `0b6e827`, `make eco-b-layout THREADS=10 CPUS=0-9` on B7's build folder | ECO B from the first mend pass (wire buffer on `lane_res_keep[4]`), second passes, final stage, GDS; `make eco-b-signoff` SIGNOFF PASS, 29 checks, at `0b6e827` and again at `bfe8f50` with ECO B's new bench case (coverage 99.85% of lines, then 100%) | +14.1 (SS, sign-off) | 0 | +4.3 ps at FF (sign-off) | | 0 router violations after each route; routing, DRC and LVS pass | 157 cells added (sign-off; limit 300) | | [b8_eco_b_mend.rst](b8_eco_b_mend.rst), [b8_signoff.txt](b8_signoff.txt), [b8_layout.png](b8_layout.png); worst slew 301.8 ps at SS; views, scan shift and reset check pass |

`dma_clk` and `hclk` met in every placed run (P4: +237.9 and +661.1 ps).

`signoff.csv` holds the figures of the last full sign-off of each
configuration, written by `signoff run --record` and committed with it:
the `sst_lookup` rows from F14, the ECO rows from A3 and B5.

