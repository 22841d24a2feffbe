# Rourkela-SLE SSTable lookup engine

`sst_lookup` is the SSTable lookup engine of a key-value storage offload
controller, hardened flat on ASAP7 at 850 MHz. It takes lookup commands
(16-byte key, table, tag), searches a shared top-level index of up to 512
separators, and runs each lookup in one of three lanes. A lane tests the
partition's filter, binary-searches the index partition and the data block,
scans the block's prefix-compressed entries and returns the value on a
256-bit AXI4-Stream. Blocks that a lane does not hold are fetched over the
fetch port. A 288-bit DMA bus crosses the block in exactly three register
stages on its own clock. The block has 19 SRAM macros.

![routed layout, run F13 (the base revision's final database before the closure stage of run F14, which adds 3 cells and moves none): lane 0 orange, lane 1 green, lane 2 purple, shared units blue, through-bus stages black, macros grey](runs/f13_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

**All three revisions are signed off at this RTL:** the base (run F14),
ECO A (run A6) and ECO B (run B8), each with `SIGNOFF PASS`. No release
run from an empty build folder has run at this commit (see Open items).
The three repairs that came before these runs:

- The block searcher takes every restart test in 4 cycles with either
  width of value length (`775bc51`). A tested restart entry at byte 13 to
  15 with a two-byte length used to take 5, so the worst format held a
  lane for 131 cycles and ECO A's prefix lookups for 135. In the bench's
  review run such formats now hold a lane for 126 cycles, three lanes give
  20.37 lookups a microsecond, and ECO A's prefix case holds for 129.
- ECO B sets `SHARED` only for an entry whose offset lies below the end of
  entries, so a bad restart offset gives `CORRUPT` alone (`3190ca7`).
- The ECO flow keeps the clock nets' wires through the revisions' routes
  (`9e93eae`). Runs A3 and B5 routed them again, so their `frozen` pass
  held for the tree's cells, places and sinks but not for its wires. A
  clock net whose wire a new cell overlaps, or that a revision names, is
  routed again in the mend stage (`0cd2080`).

**Base revision at `c21856d`: `SIGNOFF PASS`.** Run F13 laid the base out
from an empty build folder at `775bc51` (the later commits change no
stage before the closure stage) and run F14 took its databases through
the closure stage that `c21856d` adds, the final stage and the GDS
([runs/f13_searcher_repair.rst](runs/f13_searcher_repair.rst),
[runs/f14_closure.rst](runs/f14_closure.rst)). The closure stage is the
revisions' repair script on the sizing stage's extraction: 2 slew buffers,
1 hold buffer and 11 flavour swaps, 6 nets routed again with the clock
wires held. `signoff run signoff/sst_lookup.toml -j 5 --record` passes
all 28 checks that have something to judge
([runs/f14_signoff.txt](runs/f14_signoff.txt), the `sst_lookup` rows of
`runs/signoff.csv`): setup +15.7 ps at SS, hold +6.5 ps at FF, in both
modes at every corner; no slew or capacitance pin over its limit (299.3
ps at SS); routing, DRC, LVS, equivalence, the RTL comparison, gate-level
simulation, crossings, clocks, IR drop (2.28%), power (138.95 mW), the
bench, coverage (100%) and mutants (27 of 30). The project's own scripts
(views, floorplan check, scan shift, bench at four lanes, bump points)
pass on F14's final database: the views (GDS, LEF, netlist, SPEF, six
SDC views and three timing models, each read back in a fresh session) with
the lost-net SPEF case failing as it must, the floorplan check, the bump
points, the scan shift through all 16 chains (14,595 flops, two seeds, 0
mismatches) with its swapped-chain case failing as it must, and the bench
at four lanes (workload, index and review runs). The four-state reset
check runs in CI.

**ECO patches at `6565727`.** `eco/patch.py` may now rebuild a changed
lane register's cone from a sibling lane's synthesis, where that adds
fewer cells: on F14, ECO A's patch adds 277 cells (316 before, against the
limit of 300) and ECO B's 141 (167 before).

**ECO A on F14: `SIGNOFF PASS` (run A6).** Run A5
([runs/a5_eco_a_layout.rst](runs/a5_eco_a_layout.rst),
[runs/a5_signoff.txt](runs/a5_signoff.txt)) laid the revision out on
F14's database at `6565727` and `053762d`: the patch (277 cells), the ECO
stage, which routed the block again with 5,424 clock nets held as they
were (the 13 that gained a flop routed with the rest, 0 markers after 14
passes), the slew stage and two repair passes (17 cells). Its sign-off
failed three checks that the route with held clock wires does not see:
four shorts between held clock wires and new flops, one corner spacing on
M4 between `clknet_0_clk` and a signal net, and 60 test-enable pins of
lane 2's clock gates at up to 659.5 ps on a net that `scan_en` and
`scan_mode` set. The mend stage of `0cd2080` (`eco/mend.tcl`) split that
net's loads under three buffers and routed the five clock nets and the
signal net again (0 markers); run A6
([runs/a6_eco_a_mend.rst](runs/a6_eco_a_mend.rst)) took A5's databases
through it, the second repair and mend passes, the final stage and the
GDS. `make eco-a-signoff THREADS=12` passes all 29 checks that have
something to judge ([runs/a6_signoff.txt](runs/a6_signoff.txt), the
`sst_lookup_eco_a` rows of `runs/signoff.csv`): setup +12.6 ps at SS and
hold +4.4 ps at FF in both modes, no slew or capacitance pin over its
limit (298.6 ps at SS), `frozen` with logic, pins, outline and clock tree
kept (300 cells added by sign-off's count, the limit, and 1 moved),
routing, DRC, LVS, equivalence, the RTL comparison, IR drop (2.33%), the
bench (prefix lookups 129 cycles, full ones 126), coverage (100%) and
mutants (28 of 30). Its scan shift (16 chains, 14,608 flops) and views
pass on A6's final database; the four-state reset check passed on the
revision's RTL in run A5.

**ECO B on F14: `SIGNOFF PASS` (run B8).** Run B7
([runs/b7_eco_b_layout.rst](runs/b7_eco_b_layout.rst),
[runs/b7_signoff.txt](runs/b7_signoff.txt)) laid the revision out on
F14's database at `0cd2080`: its synthesis and patch (141 cells) made
again with `eco/patch.py` of `6565727`, the ECO stage, which routed the
block again with 5,429 clock nets held as they were (the 8 that gained a
flop routed with the rest) to 0 markers in 9 passes (1 h 23 min), the
slew stage and two repair and mend passes (12 cells). Its sign-off failed
one slew pin: `lane_res_keep[4]`, a 155 um wire from lane 0 to the result
arbiter, read 350.8 ps at its load at SS, where the repair stage had put a
BUFx4 beside its OR2x4 driver, no faster than the driver. `0b6e827` gives
the mend stage a buffer halfway along such a net, where the driver's pin
stays under half the slew pick; run B8
([runs/b8_eco_b_mend.rst](runs/b8_eco_b_mend.rst)) took B7's databases
through it (1 cell), the second passes (1 hold buffer), the final stage
and the GDS. `make eco-b-signoff THREADS=12` passes all 29 checks that
have something to judge ([runs/b8_signoff.txt](runs/b8_signoff.txt), the
`sst_lookup_eco_b` rows of `runs/signoff.csv`): setup +14.1 ps at SS and
hold +4.3 ps at FF in both modes, no slew or capacitance pin over its
limit (301.8 ps at SS), `frozen` with logic, pins, outline and clock tree
kept (157 cells added by sign-off's count against 300, 3 moved), routing,
DRC, LVS, equivalence, the RTL comparison, IR drop (2.29%), the bench (126
cycles at most), coverage (100% of lines and branches, with the case that
`bfe8f50` adds to ECO B's bench for a scan stop with `NOT_FOUND`) and
mutants (29 of 30). Its
views, scan shift (16 chains, 14,604 flops) and four-state reset check
pass. `signoff/sst_lookup_eco_b.toml` names the 8 registers whose scan
input a new flop took in its ECO stage. ECO A's run A6 came before
`0b6e827`; `make eco-a-layout THREADS=10 CPUS=0-9` at `0b6e827` on A6's
build folder ran both mend stages again, which wrote the same databases
byte for byte, so no later stage ran and A6's final database stands for
this flow.

**ECO A before the repairs: `SIGNOFF PASS` (superseded by A6).** Run A3 ([runs/a3_eco_a_repair.rst](runs/a3_eco_a_repair.rst),
[runs/a3_signoff.txt](runs/a3_signoff.txt)) takes run A2's routed
revision through the stages after the patch of `a438052`: the slew
stage, the repair stage (`eco/repair.tcl`) twice, the final stage and the
GDS. `make eco-a-signoff` passes all 29 checks that have something to
judge: setup +11.1 ps at SS, hold +5.0 ps at FF in both modes, no slew pin
over the limit (309.7 ps at SS), `frozen` with logic, pins, outline and
clock tree kept (263 cells added against 300, 14 moved against 1,500),
`equiv`, `rtl`, the bench, mutants (26 of 30) and coverage, routing, DRC,
LVS and IR drop. The compare-and-advance loop keeps +266.2 ps at SS. Its
scan shift, views and four-state reset check pass. Runs A1 and A2 came
before it ([runs/a1_eco_a_layout.rst](runs/a1_eco_a_layout.rst),
[runs/a2_eco_a_layout.rst](runs/a2_eco_a_layout.rst)): an incremental
global route cost 554.4 ps of setup, and a fresh one left small setup,
hold and slew misses after the full reroute, which the repair stage now
mends. ECO A's prefix lookups hold a lane for 129 cycles against 128 (row
`eco_a_prefix_hold`, open). A3's databases come from the repair stage of `a438052`; the later
form (route in processes of its own, capacitance step, buffer fallback)
has not been run on ECO A outside the release run.

**ECO B before the repairs: `SIGNOFF PASS` (superseded by B8).** Run B5 ([runs/b4_eco_b_repair.rst](runs/b4_eco_b_repair.rst),
[runs/b5_signoff.txt](runs/b5_signoff.txt)) takes run B1's routed
revision (the patch on F12, routed in full with no violation, clk setup
-0.3 ps after the slew stage) through the stages after the patch of
`5a98ff7`, which `eco/` and the Makefile still hold. `make eco-b-signoff` passes all 29 checks that have something to
judge: setup +10.7 ps at SS, hold +4.5 ps at FF in both modes, no slew
or capacitance pin over its limit, `frozen` with logic, pins, outline and
clock tree kept (99 cells added against 300, 11 moved against 1,500),
`equiv`, `rtl`, the bench, mutants and coverage, routing, DRC, LVS and IR
drop. Its scan shift (16 chains, 14,607 flops) and views pass, and its
four-state reset check passes on the revision's RTL. Runs B2 to B4 came
before it:

- B2's repair route held 375 markers. Its first `detailed_route` had
  stopped on DRT-1231, and every later route in that OpenROAD session
  began with the stopped one's 375 markers, the full reroute from no
  wires too. The route is now a stage of its own, each detailed route in
  a new process (`eco/repair_route.tcl`).
- B3 routed to 0 markers so, but its second pass undid a resize, counted
  no changed net and left two nets open. Its sign-off also found one
  capacitance pin over, which the repair stage did not look at.
- B4 (every unrouted net routed, capacitance repaired) failed one slew
  pin, whose INVx2 the hold guard undid in both passes. A buffer beside
  such a driver now takes the long wire (B5).

The release run of `a96b336` did not reach its ECO revisions before the
session that ran it stopped, and the repairs above replace it.
`signoff/pending` lists the open items.

How the runs came there ([runs/f6_route_passes.rst](runs/f6_route_passes.rst),
[runs/f8_eco_full_route.rst](runs/f8_eco_full_route.rst),
[runs/f9_closure.rst](runs/f9_closure.rst),
[runs/f10_slew_vt.rst](runs/f10_slew_vt.rst),
[runs/f11_rebuild.rst](runs/f11_rebuild.rst)):

- Run F6 moved the repairs before routing, in two passes of global route,
  repair and legalisation, and routed with no violation in 59 minutes.
  The threshold-voltage stage (`make eco_vt`) then mended setup on the
  extracted wires (-10.6 to +12.4 ps) with 153 flavour swaps.
- Runs F5 and F7 rerouted only the ECO's changed nets and stopped on
  DRT-1231 at untouched scan flops. The ECO stage now routes the whole
  block again from the guides that its incremental global route has
  updated. Run F8 did so with no violation after 12 passes (69 minutes),
  after 2,053 hold buffers at a 15 ps margin on the extracted wires. Its
  full sign-off passed setup and func hold at every corner and left
  `rst_n`'s shift-mode hold at FF (-3.7 ps) and 79 slew pins at SS.
- Run F9 added two buffers ahead of the reset synchroniser and a slew
  repair on the extracted wires (`flow/slew_procs.tcl`): the 217 nets with
  a pin over 85% of the limit were repaired on an estimate with three
  times the wire resistance (178 buffers). It routed with no violation
  after 13 passes (70 minutes) and left 14 slew pins at SS and 4 at FF.
- Run F10 added the slew stage (`make slew_vt`), which swaps the drivers
  of the nets over 90% of the limit to SLVT on the extracted wires and
  moves no cell: 3 pins were left, all loads of constant nets that leave
  lane 0 behind a BUFx2.
- Run F11 gives each load of a constant net more than 20 um from its
  driver a tie cell of its own in the ECO stage (32 loads). Its slew
  stage left 3 pins on one switching net, whose BUFx2 driver was already
  at SLVT.
- Run F12's sizing stage gave that driver and one AND2 twice the drive,
  legalised the two cells alone and routed their 5 nets again around the
  kept wires (0 markers after the second pass, 30 minutes). No slew pin is
  left over the limit.

**RTL freeze.** The RTL was frozen at commit `5888d76`. At that RTL,
synthesis gave 9,811.4 um2 of standard cells (68,535 logic cells, 13,707
flops, 48 clock gates) and the 19 macros take 26,190.4 um2. At 46%
utilization and a 2:1 outline the core is 397.656 x 196.560 um and the
die 401.760 x 200.880 um, and the die stays fixed since. Changes after
freeze, each with its reason:

- Values of any length up to a block (review S5, reopened). Requirement 2
  makes 64-byte values the condition of the 128-cycle bound, not a limit
  of the format. One- and two-byte value-length varints are decoded, long
  values stream from the data buffer, and three-byte varints are corrupt
  (`test=long_values`).
- Port registers, from run F2's worst setup path (`blk_tdest[0]` through
  the block router) and the port path report of
  [runs/p5_port_registers.rst](runs/p5_port_registers.rst). The block
  stream and commands go into registers at their pins, the block id is
  matched a cycle later, and `res_tready` reaches only flops through an
  output skid register.

At the RTL of `5b62544` synthesis gives 10,390.8 um2 of standard cells
(73,448 logic cells, 14,598 flops, 51 clock gates), 46.8% of the frozen
core.

The base column comes from run F14's sign-off (`signoff run
signoff/sst_lookup.toml -j 5 --record` on F14's final database at
`c21856d`, [runs/f14_signoff.txt](runs/f14_signoff.txt)) unless a row
names another run. ECO A's column comes from run A6's sign-off (`make
eco-a-signoff THREADS=12` on A6's final database at `0cd2080`, `SIGNOFF
PASS`, [runs/a6_signoff.txt](runs/a6_signoff.txt)). ECO B's comes from run
B8's sign-off (`make eco-b-signoff THREADS=12` on B8's final database,
made at `0b6e827`, with the ECO B bench of `bfe8f50`, `SIGNOFF PASS`,
[runs/b8_signoff.txt](runs/b8_signoff.txt)).

| target (specification) | base, measured | ECO A | ECO B | base status |
| --- | --- | --- | --- | --- |
| core clock 850 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | setup +15.7 ps at SS, +206.8 at TT, +292.9 at FF (F13 before the closure stage: +5.6 at SS; RL1: +8.0; F4: -70.5 ps on 38 endpoints) | A6: setup +12.6 ps at SS, +207.1 at TT, +291.3 at FF (A5 and A3 before it: +12.6 and +11.1 at SS) | B8: setup +14.1 ps at SS, +203.4 at TT, +289.3 at FF (B7: -35.7 ps at SS extracted after the ECO stage's route, +14.1 after the first repair pass) | met |
| through-bus clock 1.0 GHz, 30 ps | setup +250.1 ps (final stage, extracted) | A6: +247.3 ps (final stage, extracted) | B8: +256.1 ps (final stage, extracted) | met |
| fabric clock 400 MHz, 75 ps | setup +596.4 ps (final stage, extracted) | A6: +596.1 ps (final stage, extracted) | B8: +588.8 ps (final stage, extracted) | met |
| hold, 8 ps, at SS, TT and FF | +28.2 / +21.8 / +6.5 ps in func and in shift (F13 before the closure stage: -1.3 at FF on one scan input; RL1: +8.8 at FF; F4: -15.1 ps at FF on 56 endpoints); 7,073 hold buffers (4,214 at the tree, 2,858 in the ECO stage, 1 in the closure stage), 7.0% of the cells | A6: +27.9 / +15.8 / +4.4 ps in both modes; 7 hold buffers in the first repair pass | B8: +29.0 / +21.6 / +4.3 ps in both modes; 4 hold buffers in the repair passes | met |
| port registers within 5% of the period of the mean clock arrival | `clk` 38.6 ps at SS (limit 58.8), `dma_clk` 40.8 ps (limit 50), `hclk` 4.6 ps (F4: `clk` 63.8 ps) | A6: `clk` 40.7 ps, `dma_clk` 39.8 ps, `hclk` 4.4 ps at SS | B8: `clk` 40.7 ps, `dma_clk` 33.9 ps, `hclk` 4.8 ps at SS | met |
| clock-pin slew 60 ps at TT | 37.2 ps at worst | A6: 37.6 ps | B8: 37.6 ps | met |
| slew and capacitance limits | no pin over at any corner: worst slew 299.3 ps at SS (limit 320), 269.1 at TT, 273.4 at FF (F13 before the closure stage: 4 pins at SS, 338.3 ps; RL1 at `1475bb5`: 17 pins at SS by the flow's count; F6: 222 at SS); capacitance 17.54 fF worst, at FF (limit 23.04) | A6: no pin over at any corner, worst slew 298.6 ps at SS, 284.7 at TT, 293.4 at FF (A5: 60 pins at SS, 659.5 ps, on one test-enable net); capacitance 19.86 fF worst | B8: no pin over at any corner, worst slew 301.8 ps at SS, 258.0 at TT, 262.4 at FF (B7: 1 pin at 350.8 ps at SS, on a wire that its driver could not mend); capacitance 20.67 fF worst | met |
| about 51,000 cells (an estimate) | 73,981 logic cells after synthesis (68,535 at freeze); 101,295 standard cells in the final database | A6: +300 cells added by sign-off's count (limit 300; the patch, the first repair pass and the mend stage count 277, 17 and 3 by their own logs), 54 removed, 109 resized, 1 moved (limit 1,500); 101,541 standard cells | B8: +157 cells added by sign-off's count (limit 300; the patch, the first repair pass, the mend stage and the second repair pass log 141, 10, 1 and 1), 3 removed, 108 resized, 3 moved (limit 1,500), 79,559 nets rerouted; 101,451 standard cells | planned size: three lanes, which the throughput needs, come to this count; the locked `cells` (102,000) is the basis of the size check, set at twice the first estimate; per-unit table in the specification |
| 19 SRAM macros | 19 (6 of 64x256, 11 of 256x128, 2 of 256x64) | 19, frozen | 19, frozen | met |
| 3 lanes, about 20 million lookups a second | 23.56 lookups a microsecond at 1.176 ns (bench workload), goal 19.9 | 23.56 lookups a microsecond (bench in A6's sign-off) | B8: 23.56 lookups a microsecond (bench in the sign-off) | met in simulation |
| a lookup holds a lane at most 128 cycles | 126 cycles at most in the worst-format workload; RL1's RTL held 131 with two-byte value lengths at the tested restarts, and `775bc51` holds 126 there (review run) | 129 cycles in prefix lookups (135 with two-byte lengths before `775bc51`), 126 in full ones (row `eco_a_prefix_hold`, open) | B8: 126 cycles at most (bench in the sign-off) | met in simulation |
| SLVT at most 25% of cells | 12.1% in the final database | A6: 12.1% | B8: 12.2% (final stage) | met |
| outline 2:1 at 46% starting utilization | die 401.760 x 200.880 um fixed at freeze, core 397.656 x 196.560 um, 46.1% at freeze (46.8% at the RTL of `5b62544`); 52.1% in the final database (signoff's utilisation) | A6: outline and pins unchanged (`frozen` passes) | B8: outline and pins unchanged (`frozen` passes) | met |
| routing on M1 to M7, supply to M9 | 0 router violations after the ECO stage's full reroute and each later route; routing, DRC (258 rules) and LVS pass (0 shorts, 0 opens in 105,145 signal nets) | A6: 0 router violations after the full reroute and each later route; routing, DRC and LVS pass (A5: 4 shorts between held clock wires and new flops, 1 corner spacing on M4) | B8: 0 router violations after the full reroute (B7) and each later route; routing, DRC and LVS pass | met |
| static IR drop 3% per rail, bumps on M9 at 50 um | 2.17% VDD, 2.28% VSS | A6: 2.17% VDD, 2.33% VSS | B8: 2.17% VDD, 2.29% VSS | met |
| power at the workload | 138.95 mW at TT (bench workload) | A6: 138.9 mW at TT | B8: 139.0 mW at TT | reported |
| scan: 16 chains, none mixing clocks, every chain shifts | 13 on clk, 2 on dma_clk, 1 on hclk, restitched by clock leaf; every chain (14,595 flops) shifts in the own simulation on F14's final netlist, and the swapped-chain case fails | A6: the 13 new flops joined chains of their own clocks; all 16 chains (14,608 flops) shift in the own simulation on A6's final netlist | B8: the 9 new flops joined chains of their own clocks; all 16 chains (14,604 flops) shift in the own simulation on B8's final netlist (`make eco-b-scan-shift`) | met in simulation |
| no control output unknown after reset | four-state Icarus check passes on the RTL, and its lost-reset case fails | passes on the revision's RTL (`make eco-a-reset-x`, 2,512 samples) | passes on the revision's RTL (`make eco-b-reset-x`, 2,512 samples) | met in simulation |
| coverage 90% of lines and branches | 100% of lines and branches | A6: 100% of lines and branches in the full sign-off | B8: 100% of lines and branches in the full sign-off (99.85% of lines before `bfe8f50`'s case for a scan stop with `NOT_FOUND`) | met |
| mutants 26 of 30, 14 of 20 in control logic | 27 of 30, 14 of 20 in control logic | A6: 28 of 30 (93.3%), 16 of 20 in control logic, in the full sign-off | B8: 29 of 30 (96.7%), 16 of 20 in control logic | met |

## Tools

The project needs the machine's installed tools and no others:

- `signoff` (1.6d), the project's sign-off command;
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
  Yosys (with `read_slang`) and KLayout for the GDS;
- Verilator 5 (testbench, scan shift simulation), Icarus Verilog 13
  (four-state reset check);
- GNU make, Python 3 and Tcl.

## Use

| command | what it does |
| --- | --- |
| `make synth` | ORFS synthesis to `build/flow/results/1_synth.v` |
| `make repair` | floorplan, power grid, taps, scan replacement, global placement, chain stitching, detailed placement and timing repair |
| `make cts` | clock gates copied to the leaf level, leaf drivers, one tree a clock, leaf balance, scan chains restitched by leaf, setup and hold repair |
| `make grt_repair`, `make grt_repair_second`, `make grt` | two passes of a global route with electrical and setup repair on its parasitics and legalisation (the first also moves late `clk` port registers' leaves earlier and delays the reset input), then a fresh global route |
| `make route`, `make extract`, `make eco_vt`, `make eco`, `make final` | detailed routing, extraction of the routed database, the threshold-voltage ECO stage (setup paths mended by swapping cells between flavours of one outline, with no cell moved and no wire changed), the ECO stage on its database (port register leaves, slew, setup and hold repair on the extracted wires, two more buffers ahead of the reset synchroniser, a slew repair of the nets near the limit on a scaled estimate, then the whole block routed again from updated guides), fill and the final database, DEF and netlist (from `12_closure.odb` unless `FINAL_FROM` names another stage's database) |
| `make eco_rc`, `make slew_vt`, `make slew_size` | extraction of the ECO stage's database in a session of its own, the slew stage (the drivers of nets over 90% of the slew limit on the extracted wires swapped to SLVT, no cell moved), and the sizing stage (the drivers still over 95% of the limit given twice the drive; a driver with no stronger master, or whose resize the hold guard undid, keeps its near half of loads and a BUFx12f at the centre of the far half takes the rest where its paths keep 40 ps of setup at SS; the new and resized cells legalised alone, their nets routed again) |
| `make closure_rc`, `make closure`, `make closure_route` | the closure stage on the sizing stage's database and its extraction (`eco/repair.tcl`, as the ECO revisions' repair stages): setup by flavour swaps, slew by a buffer beside a register driver or a stronger driver elsewhere, capacitance, hold at FF by an RVT buffer ahead of each endpoint under 4 ps; the new cells legalised alone and their nets routed with the clock nets' wires held (`eco/repair_route.tcl`); the final stage reads `12_closure.odb` |
| `make port-paths` | the report of every data port's path to or from its register on the repaired database |
| `make gds` (the default) | everything above, then the GDS |
| `make views` | the hand-off views in `build/flow/views` from the final database: GDS, abstract LEF, netlist, SPEF, the SDC of each mode at SS, TT and FF, and a Liberty timing model at each corner, each read back in a fresh session |
| `make views-eco-a`, `make views-eco-b` | the same views of an ECO revision, from `build/eco_a/flow/results` or `build/eco_b/flow/results` into its own `flow/views` |
| `make views-check-bad-spef` | the read-back check on a copy of the base views whose SPEF lacks one loaded net, which must fail |
| `make signoff` | the views, the whole `signoff` run with `--record`, the project's own scripts on the final database, and both ECO revisions' layouts, sign-off runs, views and scan shift simulations |
| `make unit-sizes` | cells and flops of each unit in the synthesised netlist, the figures of the size table in the specification |
| `make ci` | what CI runs (below) |
| `make layout-image-final RUN=f2` | the picture `runs/f2_layout.png` from the final database |
| `make power-sources` | regenerates `signoff/power_sources.toml`, the bump points, from the grid |
| `make eco-a-tree`, `make eco-b-tree` | the ECO A (prefix lookup) or ECO B (shared-length check) sources: a copy in `build/eco_a` or `build/eco_b` with `eco/a/eco_a.patch` or `eco/b/eco_b.patch` applied, which fails unless every hunk applies exactly |
| `make eco-a-bench`, `make eco-b-bench` | the revision's copy, then `signoff run` with its configuration `--only lock,design,bench` |
| `make eco-a-synth`, `make eco-b-synth` | the revision's copy synthesised with the base's ORFS settings to `build/eco_NAME/flow/results/1_synth.v` |
| `make eco-a-patch`, `make eco-b-patch` | the functional patch between the base's synthesis and the revision's (`eco/patch.py`), with `1_synth_patched.v`, the base's synthesis with the patch in it, which the revision's sign-off reads as its synthesised netlist, then the patch applied to the base database by `eco/apply.tcl`: new cells placed and legalised with the base locked, new flops on their own clock gate's nearest leaf and in the nearest chain (`scan_chains_leaf.txt` of the revision), repair of the patch's own nets and a full reroute from updated guides, to `12_eco.odb` |
| `make eco-a-layout`, `make eco-b-layout` | the patch, then, each stamped by content: extraction of the revision's route, the slew stage, the repair stage (`eco/repair.tcl`: setup by flavour swaps; slew by a buffer beside each register that drives a net over 95% of the limit and a driver of twice the drive on the others; capacitance by the same for the worst pin until it stands within 95% of its limit; a buffer beside a driver that has no stronger master or whose resize the hold guard undid; hold by one RVT buffer ahead of each endpoint under 4 ps at FF; legalisation of the new and resized cells), the route of every net left without wires (`eco/repair_route.tcl`, each detailed route in an OpenROAD process of its own), extraction of that route, the mend stage (`eco/mend.tcl`: a net that `scan_en` and `scan_mode` set with a pin over 95% of the slew limit has its loads split by location and a BUFx6f at the centre of each part but the nearest; any other net over that pick whose driver's pin stays under half of it, so that the wire is the cause, takes a BUFx6f halfway between the driver and its loads over the pick; every held clock wire that overlaps a cell's shapes, by `eco/clock_conflicts.tcl`, and in the first pass each net that `eco/NAME/mend_free.txt` names, loses its wires) with its route and extraction, a second pass of the repair and mend stages, each with its route, the final stage and the GDS, to `build/eco_NAME/flow/results/final.odb`, `final.def`, `final.v` and `final.gds`; `ECO_BASE_ODB` and `ECO_BASE_CHAINS` name the base database and chain file (default the base's `final.odb` and `scan_chains_leaf.txt`) |
| `make eco-a-scan-shift`, `make eco-b-scan-shift`, `make eco-a-signoff`, `make eco-b-signoff` | the scan shift simulation through the revision's chains on its final netlist, and the revision's whole `signoff` run with `--record` |
| `make eco-a-reset-x`, `make eco-b-reset-x` | the four-state reset check (`tests/reset_x`) on the revision's RTL copy; the revisions change no port, so the base's bench serves |

`build/` may be a link to a cache folder. Every stage redoes itself when the
content of its inputs changes. `make -k signoff` goes on to the own scripts
when the sign-off run fails.

The own scripts are the scan shift simulation through every chain and its
bad case (`tests/scan_shift`), the four-state reset check and its bad case
(`tests/reset_x`), the floorplan check on the final database, which also
holds the frozen outline, utilization and the SLVT share
(`tests/floorplan_check.tcl`, with bad cases for macro orientation, the SLVT
share and a derived die), the read-back check of the hand-off views and its
bad case (`flow/views_check.tcl`), the bench at four lanes
(`tests/lanes`), and the check that the bump points match the grid. The
design is flat, so there is no timing across a hierarchy to check.
Throughput is the bench's `bench_lookup_mps` goal in `signoff`.

## Tests

CI runs `bash .ci/run`, which calls `make ci`: `signoff run
signoff/sst_lookup.toml --only lock,design,bench,mutants,coverage`, the
design and bench checks of both ECO revisions, the
flow through timing repair after placement, `signoff run --early` on the
placed database, the floorplan check with its three bad cases, and the
four-state reset check with its bad case.

## Open items

The full list is in `signoff/pending`. From runs F12, RL1, F13, F14, A5, A6, B7 and B8 and this checkout:

- **ECO A has no cell left to spend on F14.** Sign-off counts 300 added
  cells against the limit of 300 (run A6).
- **Rules broken against held clock wires show only at sign-off.** The
  revisions' routes hold the kept clock wires as FIXED paths, and the
  router marks no short or spacing between such a wire and a cell placed
  under it or a wire routed beside it. The mend stage finds the overlaps
  with cells (`eco/clock_conflicts.tcl`: on run A5's final database
  exactly the four clock nets of its four shorts, on F14's none) and
  frees those clock nets. It has no check for a wire routed too close: a
  Tcl check by box distances marked 490 clock nets on F14's clean
  database, so it was dropped, and the one corner spacing of run A5 is
  named in `eco/a/mend_free.txt`. In ECO A, 18 of the 5,437 clock nets
  have wires other than the base's: the 13 that gained a flop and the 5
  of the mend stage, among them `clknet_0_clk`, the root of `clk`; in ECO
  B, the 8 that gained a flop (row `eco_clock_wires`). The port-register
  windows differ from the base's in both revisions, ECO B's `dma_clk`
  (33.9 ps against 40.8) too, with no `dma_clk` wire routed again. A probe
  of B8's final DEF and SPEF against the base's found the same routes for
  all but those 8 clock nets, and the total capacitance of
  `clknet_3_2_0_dma_clk` at 20.3 fF against 16.4 and of
  `clknet_3_3_0_dma_clk` at 22.6 against 27.2: the coupling to the signal
  wires that the ECO stage's full reroute laid beside the kept clock
  wires. Keeping every clock arrival the base's would need those signal
  wires kept too, which the full reroute does not do.
- **ECO B's surviving mutants** in run B8's draw: 28 (a bit of the
  searcher's `room - 1` for a wide header), 96 (the fabric's snapshot
  capture inverted), 99 (the handle load on a walk's first step), 109
  (`rst_n` held high in `arrive_valid`) and 111 (the search-mode term of
  `option_offset`). The draw passes (29 of 30, 16 of 20 in control
  logic), and these survivors were not analysed further in this run.
- **Repeated code.** `duplicates` finds the saving of a stage's database
  and its count of nets to route in both `eco/mend.tcl` and
  `eco/repair.tcl`, and the walk of a net's fan-out in `eco/mend.tcl` and
  `eco/clock_wires.tcl`. Moving either into a shared file would change the
  hash stamps of the base's closure stage and route it again, so they stay
  until the base is laid out again.
- **ECO A mutant 101** (the top index re-reading a table's loaded bit in
  every search phase) survives. It shows only for a lookup that the top
  index has taken when its table's descriptor changes, which the interface
  leaves open, so no test can judge it yet.
- **ECO B's model at a stop offset beyond the end of entries.** When the
  scan's stop offset (restart `cur + 1`) lies at or beyond the end of
  entries, the reference model returns `CORRUPT_BLOCK` before it reads the
  restart entry, so a nonzero shared length there gives `CORRUPT` alone in
  the model. No case checks the RTL there.
- **ECO A's one-byte prefix shape** holds for 129 cycles on the searcher
  before and after `775bc51`, so it checks the bound but does not tell the
  two apart; the two-byte shape does (135 before, 129 after).

- **ECO B's first repair route stops once on DRT-1231** at
  `gen_lane[1].u_lane/fetch_data[29]$_DFFE_PP_/SE`, in runs B3, B4 and
  B5 alike, about 15 minutes into its first pass, and in run B7 at
  `u_top_index.status_q[2]$_SDFFE_PN0P_/SE` after 18 minutes; the next
  process, with that cell's nets freed, routes clean. A probe of B5's legalised
  repair database against the base's final database found no cell added,
  moved or resized within 3 um of that flop, only fillers taken out, and
  the stop comes from a worker at 80 to 90% of the first pass, not from
  the pin access step. The cause was not found.
- **In-session route retries of the base stages.** `flow/route_eco.tcl`
  and `flow/route_slew_size.tcl` still retry a DRT-1231 stop in the same
  OpenROAD session, which run B2 showed to keep the stopped route's
  markers. Neither stopped so in the base's runs F8 to F12 or ECO A's
  layouts; changing them reruns the base's stages, so they wait for the
  next change there.
- **`report_check_types -max_capacitance -violators`** lists no pin in
  this OpenSTA even with one over its limit (a probe on B3's repair
  database). `flow/route_eco.tcl` reads capacitance through it; the
  base's sign-off passes capacitance (18.4 fF at worst in F12, 19.24 fF in RL1), so nothing was
  missed there, but that repair step does not see capacitance.
- **Release run.** `make signoff` from an empty build folder takes longer
  than a session: about 5.5 hours to the base's sizing stage in F13 and
  one more for F14's closure stage and GDS, 1.7 hours for the base's
  sign-off at `-j 5`, then two ECO layouts of about 3.5 hours each on this
  machine (A5's full reroute alone took 2 hours), which its memory allows
  only one after the other and never beside a sign-off: a detailed route
  of this block holds 35 to 42 GB of the machine's 47. RL1, the last run
  from a clean clone, began at `8821cd9` and moved between stages to
  `1475bb5` and `a96b336` ([runs/rl1_release.rst](runs/rl1_release.rst)).
  The stages redo themselves by content, so a run goes on from its last
  finished stage with the same build folder.
- **The repair stage's buffers at the pin** (`1475bb5`): a hold or
  scan-guard buffer now goes at the pin that it serves, where run B5 put a
  macro input's buffer at the macro's origin. It has not run on either
  revision outside the release run.
- ECO A holds a lane for up to 129 cycles in a prefix lookup (row
  `eco_a_prefix_hold`). Three attempts at 128 missed the ECO's 300 added
  cells ([runs/a4_prefix_hold.rst](runs/a4_prefix_hold.rst)): the next
  restart's value position held from the restart search (about 190 cells
  a lane), and a stop at the next restart's header in two forms, which the
  bench measured at 127 cycles and `eco/patch.py` put at 938 and 800
  added cells. The two header-stop patches in `runs/` apply over the ECO A
  tree of `1475bb5`, not over this checkout's.
- ECO equivalence. Each revision's `equiv` proves its layout against the
  base's synthesis with the patch in it, not against the revision's own
  synthesis. The link to the revision's RTL rests on `rtl` and on a
  scratch run of `equiv` against the revision's own synthesis, which no
  make target repeats and which leaves the 69 filter hash registers
  undecided (run E4).
- `duplicates` pairs:
  - the reset buffers' odb insertion in `flow/route_procs.tcl` with the
    leaf balance's in `flow/late_stages.tcl`;
  - the dont_touch loops of `flow/slew_procs.tcl` with those of
    `eco/apply.tcl`;
  - the detailed-route retry loop of `flow/route_slew_size.tcl` with the
    one in `flow/route_eco.tcl`;
  - `setup_through` in `flow/route_slew_size.tcl` (`a96b336`) with
    `hold_through` in `flow/slew_hold_procs.tcl`. A form without the
    shared shape (one `find_timing_paths` over all the cell's outputs)
    gave the same splits and slack in a probe on RL1's `12_slew_vt.odb`,
    but it would rerun the release run's base stages from the sizing
    stage on, so it waits with the others.

  - `walk_tests` in `tb/sst_model_pkg.sv`, which the two-byte review case
    uses to place the tested restarts, repeats the restart walk of the
    model's `find_restart` over restart numbers instead of keys.

  Sharing one procedure changes a stage's inputs and reruns it (the tree
  stage, or the ECO stage's 85 minutes), so each waits for the next change
  there. A comment in `flow/route_eco.tcl` states the cause of DRT-1231
  as found; it was read in the router's source and not shown by a test
  ([runs/f8_eco_full_route.rst](runs/f8_eco_full_route.rst)), and it
  waits for the same reason.
- Cells without a load. F10's final database held 91 (a probe in
  OpenROAD): 67 dummy loads of the tree builder (`clkload*`), 16 BUFx2 on
  the tie that drove `scan_out[15:0]` before stitching, which the stitch
  script meant to remove, and 8 repair buffers whose nets lost their
  loads. F11's ECO stage removes the 32 buffers and one tie that its
  local ties leave without a load. F12's final database, from which the
  figures above come, still holds 91 of the same three kinds (67, 16 and
  8; the same probe). Removing them changes the stitch or the ECO stage,
  and so the base's layout.
