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

![globally routed layout, run F1: lane 0 orange, lane 1 green, lane 2 purple, shared units blue, through-bus stages black, macros grey](runs/f1_global_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the verification plan in
[doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. Run F1 took the design through the clock
trees, global routing and detailed routing for the first time, with the
misses left in so that closure can work from them: 2,135 router violations
after four detailed-routing iterations, 832 global-route overflow, and
setup and hold far from met on routes. The router was still in its post-processing
after its last iteration when this was written, so the routed database,
fill, the GDS and the whole `signoff` run are not made yet, and no sign-off
check after placement has a verdict. `runs/README.md` lists the runs behind the figures, and
`signoff/pending` every open item with its figure.

**RTL freeze.** The RTL is frozen as of commit `5888d76`, the last commit
that changed `rtl/`; this landing declares it. Later RTL changes need a
reason from a report, a review finding or a failing test. At that RTL,
synthesis gives 9,811.4 um2 of standard cells (68,535 logic cells, 13,707
flops, 48 clock gates) and the 19 macros take 26,190.4 um2. At 46%
utilization and a 2:1 outline the core is 397.656 x 196.560 um and the die
401.760 x 200.880 um, and the floorplan is built on that outline.

Figures are from run F1 (commit `48331e3`, 8 threads to the tree, 14 for
routing) unless a row names another run. Later commits change only the
detailed-routing cap, documents and records.

| target (specification) | measured | status |
| --- | --- | --- |
| core clock 850 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | setup WNS -831.6 ps, TNS -325.2 ns on global-route parasitics (+11.3 ps after the tree on placement parasitics) | open |
| through-bus clock 1.0 GHz, 30 ps | setup WNS +39.7 ps on global-route parasitics | met on global routes; not signed off |
| fabric clock 400 MHz, 75 ps | setup WNS +632.3 ps on global-route parasitics | met on global routes; not signed off |
| hold, 8 ps, at SS, TT and FF | clk -442.9 ps (4,282 endpoints), dma_clk -182.0 ps, hclk +7.2 ps at FF on global-route parasitics, after 7,235 hold buffers | open |
| about 51,000 cells | 68,535 logic cells after synthesis; 100,170 standard cells after the tree and hold repair | open: 34% over the estimate, see below |
| 19 SRAM macros | 19 (6 of 64x256, 11 of 256x128, 2 of 256x64) | met |
| 3 lanes, about 20 million lookups a second | 23.56 lookups a microsecond at 1.176 ns (bench workload, run C1), goal 19.9 | met in simulation |
| a lookup holds a lane at most 128 cycles | 126 cycles at most in the worst-format workload (run C1) | met in simulation |
| SLVT at most 25% of cells | 12.8% after the tree and repair (LVT 21.1%, RVT 66.1%) | met |
| outline 2:1 at 46% starting utilization | die 401.760 x 200.880 um, core 397.656 x 196.560 um, 46.1% | met |
| routing on M1 to M7, supply to M9 | global route overflow 832 (M6 587, M4 184), in the shared channel; 2,135 router violations after four detailed-routing iterations | open |
| static IR drop 3% per rail, bumps on M9 at 50 um | bump points set (32 a rail); not run | open |
| scan: 16 chains, none mixing clocks, every chain shifts | 13 on clk, 2 on dma_clk, 1 on hclk; every chain shifts in the own simulation on the repaired netlist | open |
| no control output unknown after reset | four-state Icarus check passes | met in simulation |
| coverage 90% of lines and branches | 100% of 1,260 lines and 541 branches (run C1) | met |
| mutants 26 of 30, 14 of 20 in control logic | 24 of 30, 15 of 20 (run C1) | open |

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
| `make cts`, `make grt`, `make route`, `make final` | clock trees with setup and hold repair, global routing, detailed routing, fill and the final database, DEF and netlist |
| `make gds` (the default) | everything above, then the GDS |
| `make signoff` | the GDS, the whole `signoff` run with `--record`, and the project's own scripts on the final database |
| `make ci` | what CI runs (below) |
| `make layout-image-final` | the picture `runs/f1_layout.png` from the final database |
| `make power-sources` | regenerates `signoff/power_sources.toml`, the bump points, from the grid |

`build/` may be a link to a cache folder. Every stage redoes itself when the
content of its inputs changes. `make -k signoff` goes on to the own scripts
when the sign-off run fails.

The own scripts are the scan shift simulation through every chain and its
bad case (`tests/scan_shift`), the four-state reset check and its bad case
(`tests/reset_x`), the floorplan check on the final database, which also
holds utilization and the SLVT share (`tests/floorplan_check.tcl`, with bad
cases for macro orientation and the SLVT share), the bench at four lanes
(`tests/lanes`), and the check that the bump points match the grid. The
design is flat, so there is no timing across a hierarchy to check.
Throughput is the bench's `bench_lookup_mps` goal in `signoff`.

## Tests

CI runs `bash .ci/run`, which calls `make ci`: `signoff run
signoff/sst_lookup.toml --only lock,design,bench,mutants,coverage`, the
flow through timing repair after placement, `signoff run --early` on the
placed database, the floorplan check with its two bad cases, and the
four-state reset check with its bad case.

## Open items

The full list is in `signoff/pending`. The three classes of violation that
hold the block back most are in `runs/f1_first_pass.rst`: placement (the lanes leave their channels, which gives the long lane wires and the overflow), the clock tree on routes (coarse balance of the gated branches and a long trunk), and hold (fakeram inputs, scan-in pins and input ports).

- The design is about 68,500 logic cells against the estimate of 51,000.
  Each lane is about 19,700 cells (with buffers) against the plan's 12,900,
  and the shared logic 15,400. Two lanes would come to about 50,000 logic
  cells but to about 16 lookups a microsecond against the 19.9 that the
  specification requires, so `LANES` stays 3 and the count stays open.
- The locked limits plan 102,000 cells, twice the specification's figure,
  which makes the size check's bound 153,000. The row `lock_cells` in
  `signoff/pending` records this.
- Mutants: 24 of 30 caught (80%, bar 85%). The control-logic bar is met.
- The lanes are not held to their own channels; placement regions failed to
  legalize in runs R1 and R2.
- The clock gates' subtrees are balanced coarsely by the tree builder. The
  leaf balance of run T1 (`runs/t1_tree_balance.patch`) holds every port
  register within 30 ps of its mean at the tree stage and is not applied
  yet.
