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

![placed layout, run P4: lane 0 orange, lane 1 green, lane 2 purple, shared units blue, through-bus stages black, macros grey](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the verification plan in
[doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
flow through detailed placement, scan stitching and timing repair are in.
Clock trees, routing, GDS and the full sign-off run are not built yet.
`runs/README.md` lists the runs behind the figures.

Figures from run P4 (commit `666a855`, the CI flow through placement and
timing repair at 8 threads) unless a row names another run. The RTL has not
changed since P4; the bench has.

| target (specification) | measured | status |
| --- | --- | --- |
| core clock 850 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | placed setup WNS +43.7 ps, TNS 0 (ideal clock, placement parasitics; -241.7 ps before repair) | open: no clock tree, routing or extraction yet |
| through-bus clock 1.0 GHz, 30 ps | placed setup WNS +237.9 ps | open, as above |
| fabric clock 400 MHz, 75 ps | placed setup WNS +661.1 ps | open, as above |
| hold, 8 ps, at SS and FF | not run | open |
| about 51,000 cells | 68,535 logic cells, 13,707 flops, 48 clock gates after synthesis | open: 34% over the estimate, see below |
| 19 SRAM macros | 19 (6 of 64x256, 11 of 256x128, 2 of 256x64) | met |
| 3 lanes, about 20 million lookups a second | 23.56 lookups a microsecond at 1.176 ns (bench workload, run M3), goal 19.9 | met in simulation |
| a lookup holds a lane at most 128 cycles | 126 cycles at most in the worst-format workload (run M3) | met in simulation |
| SLVT at most 25% of cells | 15.3% after repair (LVT 24.4%, RVT 60.3%) | met at placement |
| outline 2:1 at 46% starting utilization | die 401.760 x 200.880 um, core 397.656 x 196.560 um, 46.1% | met |
| pin edges, layers M1 to M7 for signals | floorplan check, 8 of 8 rules | met at placement |
| through bus: exactly three register stages | three stages of 288 flops, held to west, shared and east channels | met at placement |
| static IR drop 3% per rail | not run | open |
| scan: 16 chains, none mixing clocks | 13 on clk, 2 on dma_clk, 1 on hclk, stitched by location | stitched; the shift simulation is not written yet |
| no control output unknown after reset | four-state Icarus check passes | met in simulation |

## Tools

The project needs the machine's installed tools and no others:

- `signoff` (1.6d), the project's sign-off command;
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD
  and Yosys (with `read_slang`);
- Verilator 5 (testbench), Icarus Verilog 13 (four-state reset check);
- GNU make, Python 3 and Tcl.

## Use

| command | what it does |
| --- | --- |
| `make synth` | ORFS synthesis to `build/flow/results/1_synth.v` |
| `make repair` | floorplan, power grid, taps, scan replacement, global placement, chain stitching, detailed placement and timing repair |
| `make layout-image` | the picture `runs/layout.png` from the repaired database |
| `make floorplan-check` | holds the placed database to the floorplan and scan rules |
| `make reset-x` | four-state Icarus simulation: no control output unknown after reset |
| `make ci` | what CI runs (below) |

`build/` may be a link to a cache folder. Every stage redoes itself when the
content of its inputs changes.

## Tests

CI runs `bash .ci/run`, which calls `make ci`: `signoff run
signoff/sst_lookup.toml --only lock,design,bench,mutants`, the flow through
timing repair after placement, `signoff run --early` on the placed database, the
floorplan check (and its bad case, which must fail) and the four-state
reset check.

## Open items

The full list is in `signoff/pending`. The main items:

- Clock trees, hold repair, global and detailed routing, antennas, fill, GDS
  and the whole `signoff` run in both modes and all corners are not built
  yet, so nothing after placement is judged.
- The design is about 68,500 logic cells against the estimate of 51,000.
  In run P4 each lane is about 19,700 cells (with buffers) against the
  plan's 12,900, and the shared logic 15,400. Two lanes would come to about
  50,000 logic cells, nearer the estimate, but to about 16 lookups a
  microsecond (two thirds of the measured 24.35) against the 19.9 that the
  specification requires, so `LANES` stays 3 and the count stays open.
- The locked limits plan 102,000 cells, twice the specification's figure,
  which makes the size check's bound 153,000. The row `lock_cells` in
  `signoff/pending` records this.
- Mutants: run M3 caught 24 of 30 (80%, bar 85%). The control-logic bar
  is met.
- Coverage is not measured yet, and the scan shift simulation through every
  chain is not written.
- The lanes are not held to their own channels. In the picture lane 0
  spreads east into lane 1's channel, and parts of all three lanes sit in
  the shared channel. Placement
  regions for them failed to legalize in runs R1 and R2, and the next
  attempt is described in `runs/r2_lane_regions.rst`.
- The flow is flat, so there is no flat-timing script across levels.
