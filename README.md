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

![routed layout, run F2: lane 0 orange, lane 1 green, lane 2 purple, shared units blue, through-bus stages black, macros grey](runs/f2_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the verification plan in
[doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. Run F2 took it from synthesis to the GDS
and through the whole `signoff` run and the own scripts, with every miss
left in as the baseline for closure (`SIGNOFF FAIL`). The routed database
still has 791 router violations, setup misses by 276 ps at SS and hold by
167 ps at FF, and no repair was made on routes.
[runs/f2_second_pass.rst](runs/f2_second_pass.rst) has the run and
[runs/f1_first_pass.rst](runs/f1_first_pass.rst) the first pass it
improves on; `signoff/pending` lists every open item with its figure.

**RTL freeze.** The RTL is frozen as of commit `5888d76`, the last commit
that changed `rtl/`. Later RTL changes need a reason from a report, a
review finding or a failing test. At that RTL, synthesis gives 9,811.4 um2
of standard cells (68,535 logic cells, 13,707 flops, 48 clock gates) and
the 19 macros take 26,190.4 um2. At 46% utilization and a 2:1 outline the
core is 397.656 x 196.560 um and the die 401.760 x 200.880 um.

Figures are from run F2 (flow at commit `f895089`, sign-off configuration
at `b4bbbc1`; 8 threads to the global route, 14 for detailed routing and
sign-off) unless a row names another run.

| target (specification) | measured | status |
| --- | --- | --- |
| core clock 850 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | setup WNS -276.3 ps, 548 endpoints, TNS -30.2 ns (sign-off, SS) | open |
| through-bus clock 1.0 GHz, 30 ps | setup WNS +148.7 ps (final stage, extracted) | met; port registers open (below) |
| fabric clock 400 MHz, 75 ps | setup WNS +485.0 ps (final stage, extracted) | met |
| hold, 8 ps, at SS, TT and FF | -167.0 ps at FF, 3,300 endpoints (sign-off), after 14,369 hold buffers | open |
| port registers within 5% of the period of the mean clock arrival | clk 102 ps (121 of 1,260 over), dma_clk 208 ps (109 of 576 over) at SS | open |
| clock-pin slew 60 ps at TT | 223 ps, 172 pins over | open |
| slew and capacitance limits | 1,035 pins over the slew limit at SS, one output over 46.08 fF | open |
| about 51,000 cells | 68,535 logic cells after synthesis; 98,658 standard cells after the tree and hold repair | open: 34% over the estimate, see below |
| 19 SRAM macros | 19 (6 of 64x256, 11 of 256x128, 2 of 256x64) | met |
| 3 lanes, about 20 million lookups a second | 23.56 lookups a microsecond at 1.176 ns (bench workload), goal 19.9 | met in simulation |
| a lookup holds a lane at most 128 cycles | 126 cycles at most in the worst-format workload | met in simulation |
| SLVT at most 25% of cells | 12.6% in the final database (LVT 22.2%, RVT 65.2%) | met |
| outline 2:1 at 46% starting utilization | die 401.760 x 200.880 um, core 397.656 x 196.560 um, 46.1% | met |
| routing on M1 to M7, supply to M9 | global-route overflow 284; 791 router violations after nine iterations; 784 routing markers, 20 DRC markers, 97 LVS shorts in sign-off | open |
| static IR drop 3% per rail, bumps on M9 at 50 um | 3.41% VDD, 3.18% VSS, 134.3 mW | open |
| scan: 16 chains, none mixing clocks, every chain shifts | 13 on clk, 2 on dma_clk, 1 on hclk; every chain shifts in the own simulation on the final netlist | met in simulation |
| no control output unknown after reset | four-state Icarus check passes | met in simulation |
| coverage 90% of lines and branches | 100% of lines and branches | met |
| mutants 26 of 30, 14 of 20 in control logic | 24 of 30 and 15 of 20 in run F2's sign-off; 27 of 30 and 16 of 20 with the scan_mode pulses in `test=reset_core` and the fetch port order check in `test=backpressure` (run M5) | met |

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
| `make layout-image-final RUN=f2` | the picture `runs/f2_layout.png` from the final database |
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

The full list is in `signoff/pending`. The classes that hold the block back
most, from run F2:

- The clock tree on routes. The free register tree is padded by delay
  buffers at its root to meet the clock gates' subtrees, and some leaf nets
  are far slower on routes than in the builder's estimate. Port registers
  miss their window, and most hold misses come from this skew.
- Repair on routes. `repair_design` and `repair_timing` on global-route
  parasitics crashed in the legalisation between the incremental route's
  start and end, so slews, long wires and the last setup and hold misses
  wait for an ECO stage on the routed database.
- Routing. The 791 router violations, and with them the DRC markers and
  LVS shorts, sit beside lane 0's index-column pins, where the fakeram
  inputs' hold buffers crowd, and at the north end of the separator column.
- IR drop. The worst points are by the through bus's clock buffers and its
  east band, where 288 flops at 1 GHz sit in 12 x 18 um.
- The design is about 68,500 logic cells against the estimate of 51,000.
  Each lane is about 19,700 cells (with buffers) against the plan's 12,900,
  and the shared logic 15,400. Two lanes would come to about 50,000 logic
  cells but to about 16 lookups a microsecond against the 19.9 that the
  specification requires, so `LANES` stays 3 and the count stays open.
- The locked limits plan 102,000 cells, twice the specification's figure,
  which makes the size check's bound 153,000. The row `lock_cells` in
  `signoff/pending` records this.
