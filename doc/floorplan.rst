Floorplan and clocking
======================

The block is a rectangle twice as wide as tall. Its data flows north to
south, with commands, results and AHB-Lite at the north edge and the block
stream and fetch port at the south. The DMA engine's through bus crosses it
west to east on its own clock. Each lane gets a vertical slice of the die
with its own logic channel, and its five memories stand in two columns that
face that channel. The shared units sit in a wider channel between the
separator and handle columns.

Everything here is built by ``make repair`` from the scripts in ``flow/``,
which find the macros by master and instance name and derive every
position from the die size. The figures come from run P3, a ``make repair``
on the full RTL with ``LANES`` = 3 (69,496 logic cells).

Sizing
------

The core is sized from the measured synthesis at 46% utilization, counted
as synthesized standard-cell area plus macro area over the core. The die is
exactly 2:1 and the core sits about 2 um inside it for the pins, on the
site and row grid:

* core area = (standard cells + macros) / 0.46;
* with a margin m, the die height h solves (2h - 2m)(h - 2m) = core area;
* the core height is rounded up to whole rows (0.27 um) and the die grows
  with it, so the die stays exactly 2:1.

.. list-table:: Sizes from run P3
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after synthesis (``signoff`` count, buffers and ties aside)
     - 75,600 (69,496)
   * - flops, clock gates
     - 12,736, 45
   * - share of cells in SLVT, LVT and RVT after synthesis
     - 16.9%, 19.1%, 63.9%
   * - standard-cell area after synthesis
     - 9,714 um2
   * - macro area (19 macros)
     - 26,190 um2
   * - core
     - 397.116 x 196.290 um
   * - die
     - 401.220 x 200.610 um
   * - core margin (west and east, south and north)
     - 2.052 um, 2.160 um
   * - utilization by the rule above
     - 46.1%
   * - cell area after scan, port buffers, electrical and timing repair, with macros
     - 38,411 um2 (49% of the core)

The standard cells came to 60% more than the plan's estimate of about
6,000 um2, so the die is about 6% wider and taller than the plan's
378 x 189 um.

Macro columns
-------------

Every macro pin is on the west edge of the macro (M4), so a column west of
its channel is mirrored (MY) and one east of it stands upright (R0). A
column lines its macros up on the edge that faces its channel and stands
in the middle of the core's height, so that buses cross it on every
layer at both ends. The lanes' result buses and the commands cross at the
north, and the block stream's fan-out to the nineteen write ports at the
south. The short handle column hangs from the north edge, and the shared
channel widens below it.

The columns first hung from the north edge, which left the north crossing
M6 alone over the macros. Runs F2 and F3 had most of their global-route
overflow at the north end of the separator column (153 of F3's first
route's 163 tracks within x 200 to 250 um, y 175 to 200 um). With the
columns centred, run T4's first global route on F3's netlist had 13 tracks
of overflow.

.. list-table:: Columns from west to east, run P3
   :header-rows: 1

   * - Column
     - Macros, north to south
     - Orientation
     - x (um)
   * - lane 0 data
     - ``u_data_ram0``, ``u_data_ram1``
     - MY
     - 16.052 to 32.772
   * - lane 0 index and filter
     - ``u_index_ram``, ``u_filter_lo``, ``u_filter_hi``
     - R0
     - 75.972 to 109.222
   * - lane 1 data
     - ``u_data_ram0``, ``u_data_ram1``
     - MY
     - 109.222 to 125.942
   * - lane 1 index and filter
     - ``u_index_ram``, ``u_filter_lo``, ``u_filter_hi``
     - R0
     - 169.142 to 202.392
   * - separator keys
     - ``u_sep_ram0``, ``u_sep_ram1``
     - MY
     - 202.392 to 219.112
   * - handles
     - ``u_handle_ram0``, ``u_handle_ram1``
     - R0
     - 275.272 to 291.992
   * - lane 2 data
     - ``u_data_ram0``, ``u_data_ram1``
     - MY
     - 291.992 to 308.712
   * - lane 2 index and filter
     - ``u_index_ram``, ``u_filter_lo``, ``u_filter_hi``
     - R0
     - 351.912 to 385.162

Columns whose backs meet (a lane's index column and the next data column,
or the separator column) abut, since neither edge has pins. Macros stacked
in one column stand 0.96 um apart. In run F3 they abutted, and each upper
macro's lowest read-data pin, 48 nm above its bottom edge, had no room for
its M4 wire beside the macro below (11 spacing markers). The index
macro is narrower than the filter macros below it, which leaves a pocket of
rows east of it in each lane. Data columns are 168 um tall and index
columns 177.6 um, against a core of 196.3 um.

Channels
--------

After the columns and the two 12 um edge channels, the width that is left
is shared out between the lane channels and the shared channel in the ratio
40 to 52. Every macro has a 2 um halo, cut from the rows, so the widths
below are rows of standard cells.

.. list-table:: Channels, run P3
   :header-rows: 1

   * - Channel
     - Holds
     - Rows (um)
   * - west edge
     - first through-bus stage
     - 12.00
   * - lane 0, 1 and 2
     - the lane's control, searcher, filter unit and value reader
     - 39.20 each
   * - shared
     - ``cmd_ingress``, ``top_index``, ``dispatcher``,
       ``result_arbiter``, ``ahb_regs``, the crossings, ``block_router``,
       ``fetch_arbiter``, second through-bus stage
     - 52.16
   * - east edge
     - third through-bus stage
     - 12.00

Pins
----

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
     - Span
   * - north (M5)
     - ``cmd_*``, ``res_*``, ``ahb_*``, ``clk``, ``rst_n``, ``hclk``,
       ``hresetn``
     - centred on the shared channel, at least three tracks a pin
   * - south (M5)
     - ``blk_*``, ``fetch_*``
     - centred on the shared channel, at least three tracks a pin
   * - south (M5)
     - ``scan_*``
     - from the west edge channel to the block stream's span
   * - west (M4)
     - ``dma_in[287:0]``, ``dma_clk``
     - the middle half of the edge
   * - east (M4)
     - ``dma_out[287:0]``
     - the middle half of the edge

Through bus
-----------

The three stage registers of ``u_dma_pipe`` are held by inclusive placement
regions to a band at mid-height, where the bus crosses the macros: the
first stage in the west edge channel, the second in the shared channel and
the third in the east edge channel. Each band is sized for its 288 scan
flops at half density and is at least ten rows tall. Synthesis names the
third stage's flops after ``dma_out``, so the scripts take them as the
pipe's flops of no other stage.

.. list-table:: Stage regions, run P3
   :header-rows: 1

   * - Stage
     - x (um)
     - y (um)
   * - 1
     - 2.052 to 14.052
     - 91.530 to 109.080
   * - 2
     - 221.112 to 273.272
     - 98.280 to 102.330
   * - 3
     - 387.168 to 399.168
     - 91.530 to 109.080

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018, 0.54
   * - M5
     - vertical straps over the whole core, macros included, which pick up
       the macros' M4 rails
     - 0.12, 5.4
   * - M6
     - sparse horizontal straps, to leave room for the through bus
     - 0.288, 10.8
   * - M7
     - vertical straps
     - 0.544, 10.8
   * - M8, M9
     - mesh, with the block's supply pins on M9
     - 2.0, 10.8

Vias from M6 up get an explicit cut pitch (0.078 um for V6 and V7, 0.114 um
for V8), because the default arrays break the cut spacing rules.

Run F3 dropped 3.26% on VDD and 3.03% on VSS with M7 at a 21.6 um pitch and
1.6 um straps on M8 and M9. From run F4 on, M7 has the pitch of M8 and the
top straps are 2 um wide, the widest that the deck allows. M8 and M9 carry
no signals, so only M7 gives up tracks (about 12% of them).

Clocks
------

Signals are routed on M2 to M7 and clocks on M4 to M7. The trees are built
by ``clock_tree_synthesis`` from LVT buffers (BUFx4, BUFx8 and BUFx12f)
with the clock wires estimated on M5. The macros' clock pins are taken off
the clock before the tree is built, and each then gets a BUFx12f beside
its pin, driven from the net above the nearest register leaf. The intent
and what run F1 found are below.

* ``clk`` enters at the north over the shared channel and reaches about
  12,700 flops, 45 clock gates and the 19 macros. The memories' clock pins
  join the register tree rather than a tree of their own, so that their
  read data is not launched early against the lane flops. The registers at
  the command, result, block-stream and fetch ports sit in the shared
  channel and must come within 30 ps of the mean arrival.
* ``dma_clk`` enters at the west at mid-height and feeds three groups of
  288 flops at the west edge, in the shared channel and at the east edge.
  A trunk along the bus band keeps the three groups' arrivals together.
* ``hclk`` enters at the north and stays in the shared channel, with
  ``ahb_regs`` and the fabric halves of ``config_sync`` and
  ``status_sync``.

In run T1 the builder treated the 48 clock gates as macro sinks and padded
the free register tree by about 150 ps to meet them, so core registers
arrived 357 to 565 ps after the edge at SS, and the port registers were -42
to +48 ps (``clk``) and -9 to +124 ps (``dma_clk``) from their means. The
leaf balance in ``runs/t1_tree_balance.patch`` brings every port register
within 30 ps and is not applied yet. On routes in run F1, one net of the
gates' trunk took 240 ps, so since run F2 the gates are clustered within
40 um. In run F2's sign-off the port registers were still up to 102 ps
(``clk``) and 208 ps (``dma_clk``) from their means at SS.

Scan
----

Flops are replaced by SDFH scan flops after the taps and stitched after
global placement into 16 chains. Each clock's flops are cut into vertical
strips of equal count, one a chain, and a chain climbs the west half of its
strip and comes down the east half, so that both ends lie near the scan
pins. No chain ends on a synchroniser's first stage. The order is written
to ``build/flow/results/scan_chains.txt``, one flop a line.

.. list-table:: Chains, run P3
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
   * - 0 to 12
     - ``clk``
     - 879 to 880
   * - 13, 14
     - ``dma_clk``
     - 432
   * - 15
     - ``hclk``
     - 442

Placed timing
-------------

Run P3 was timed at SS with placement parasitics and ideal clocks, once
after detailed placement (port buffers and electrical repair only) and
once after the timing repair below:

.. list-table:: Setup at SS, run P3
   :header-rows: 1

   * - Clock
     - Worst slack, placed
     - Worst slack, repaired
     - Total negative slack, placed
     - Failing endpoints, placed
     - Failing endpoints, repaired
   * - ``clk``
     - -298.8 ps
     - +49.7 ps
     - -13.3 ns
     - 221
     - 0
   * - ``dma_clk``
     - +237.3 ps
     - +237.3 ps
     - 0
     - 0
     - 0
   * - ``hclk``
     - +639.7 ps
     - +639.7 ps
     - 0
     - 0
     - 0

Before repair, the worst path ran from lane 0's ``u_searcher.handle``
register to its ``high_offset`` register through 17 stages. The x1 scan
flop drove 22 fF at 286 ps of slew, and x1 and x2 cells drove fanouts of 6
to 10 at 100 to 210 ps a stage. The worst ``dma_clk`` path is the scan
input of chain 14 and the worst ``hclk`` path runs from the AHB-Lite
address to the read data register.

Timing repair
-------------

``flow/repair_timing.tcl`` reads the placed database, runs
``repair_timing -setup`` with a 50 ps margin and at most 60% utilization,
and legalizes again. Port buffers and electrical repair were done in the
placement stage, so ``repair_design`` is not repeated. Hold repair waits
for the clock tree. The margin covers what ideal clocks and placement
parasitics leave out: the tree's skew at the flops and the detours of
routed wires.

The repair may swap cells to LVT and SLVT. The stage prints the share of
each threshold voltage, counted as in the synthesis figures (standard
cells by the suffix of their master, taps aside), and the failing
endpoints summed by module before and after the repair.

.. list-table:: Repair, run P3
   :header-rows: 1

   * - Figure
     - Value
   * - endpoints inside the 50 ps margin, before repair
     - 401
   * - cells resized (to a stronger drive, to a faster threshold voltage)
     - 152 (33, 119)
   * - buffers inserted, pins swapped
     - 8, 5
   * - standard cells after repair
     - 81,912
   * - share of cells in SLVT, LVT and RVT after repair
     - 15.8%, 21.7%, 62.4%
   * - cell area with macros, before and after
     - 38,410 um2, 38,411 um2

SLVT stayed under the specification's 25% cap, so the repair runs with
every threshold voltage free. The share is lower than the 16.9% after
synthesis because the 6,300 cells that port buffering and repair add are
mostly LVT and RVT.

At 8 threads, run P3 took 3.2 minutes of synthesis and 10.1 minutes from
floorplan to repair: power grid 116 s, global placement 147 s, detailed
placement 88 s and timing repair 202 s, the other stages under 20 s each.

Paths after repair
------------------

Every ``clk`` path now has at least 49.7 ps of slack. The families within
100 ps of failing are these. Distances run from the start cell to the end
cell (a macro counts from its centre) and stages include the launching
flop.

.. list-table:: Path families after repair, run P3
   :header-rows: 1

   * - From, to
     - Worst slack, placed and repaired
     - Stages, distance
     - Cause
   * - lane 0 ``u_searcher.handle`` to ``high_offset``, ``low_offset``,
       ``option_*``, ``status``, ``mode``
     - -298.8 ps, +49.7 ps
     - 17 to 19, 85 to 144 um
     - placement: ``handle`` sits at x = 155 um in lane 1's channel and
       the offsets in and beside lane 0's channel, with 410 to 510 um of
       wire on the path; the depth also counts
   * - lane ``filter_done_q`` to ``hold``, ``u_searcher.seq_*``,
       ``filter_started``
     - -148.0 ps, +54.7 ps
     - 13 to 15, under 75 um
     - RTL: logic depth behind one register with a fanout of 10
   * - ``u_block_router.out_id_q`` to every lane memory's address and
       enable, ``blk_beat`` and ``u_status_sync``
     - -85.5 ps, +55.9 ps
     - 13 to 19, 150 to 334 um
     - both: one register with a fanout of 20 to 25, decoded at the south
       of the shared channel for the write ports of all three lanes
   * - lane ``u_searcher.val_align``, ``val_index`` and ``rd_buf`` to
       ``key_q``, ``entry_q``, the key clock gate's enable,
       ``stop_status_q``, ``pending``
     - -82.0 ps, +52.0 ps
     - 18 to 24, under 95 um
     - RTL: the depth of the compare-and-advance cycle
   * - a lane's data memory read to its index or data memory address
     - above 0, +55.6 ps
     - 15 to 21, 40 to 144 um
     - RTL: read data to the next address in one cycle, plus the
       distance between the data and index columns
   * - ``u_dispatcher.sel_q`` to lane 0's ``next_cmd``
     - above 0, +68.8 ps
     - 13, 202 um
     - placement: lane 0's command register sits at the north of lane 1's
       channel, the dispatcher's select at the south of the shared one

In P3 the lanes were not held to their channels: half of lane 0's cells
lay east of x = 104 um (its channel ends at 74 um), its filter unit sat in
lane 1's channel and the value readers of lanes 0 and 1 sat in the shared
channel (median x = 228 and 237 um). Since run F2, each lane has a region
over its own channel, the full height of the core, for global placement.
The legalizer fails on these regions, so they are removed before the first
legalisation, and the lanes stay where global placement put them. With the
lanes in their channels, every bus between lanes 0 and 1 and the shared
units crosses the separator column, where M6 is the only horizontal layer,
so global routing keeps back 10% of M6's tracks instead of 25%.

Open
----

* Timing-driven global placement took 22 minutes at this size and
  routability-driven placement diverged once the stage regions were
  placed, so global placement runs on wirelength alone.
* The arrangement is written for three lanes. At two lanes the data
  column does not fit the core height and the script stops with a
  message, and at four the channel widths are still to be checked against
  the macro pins.
* Hold is not yet timed at FF, and no clock tree follows the timing
  repair. Hold repair waits for the tree.
* The shared units gather at the north end of the shared channel, under
  the command and result pins, so the lanes' buses cross the separator
  column mostly in its upper half.
