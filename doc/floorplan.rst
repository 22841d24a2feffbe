Floorplan and clocking
======================

The block is a rectangle twice as wide as tall. Its data flows north to
south, with commands, results and AHB-Lite at the north edge and the block
stream and fetch port at the south. The DMA engine's through bus crosses it
west to east on its own clock. Each lane gets a vertical slice of the die
with its own logic channel, and its five memories stand in two columns that
face that channel. The shared units sit in a wider channel between the
separator and handle columns.

Everything here is built by ``make place`` from the scripts in ``flow/``,
which find the macros by master and instance name and derive every
position from the die size. The figures come from run P2, a ``make place``
on the full RTL with ``LANES`` = 3 (69,769 logic cells).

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

.. list-table:: Sizes from run P2
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after synthesis (``signoff`` count, buffers and ties aside)
     - 75,933 (69,769)
   * - flops, clock gates
     - 12,736, 45
   * - share of cells in SLVT, LVT and RVT after synthesis
     - 17.5%, 19.2%, 63.3%
   * - standard-cell area after synthesis
     - 9,746 um2
   * - macro area (19 macros)
     - 26,190 um2
   * - core
     - 397.656 x 196.560 um
   * - die
     - 401.760 x 200.880 um
   * - core margin (west and east, south and north)
     - 2.052 um, 2.160 um
   * - utilization by the rule above
     - 46.0%
   * - cell area after scan, port buffers and electrical repair, with macros
     - 38,453 um2 (49% of the core)

The standard cells came to 60% more than the plan's estimate of about
6,000 um2, so the die is about 6% wider and taller than the plan's
378 x 189 um.

Macro columns
-------------

Every macro pin is on the west edge of the macro (M4), so a column west of
its channel is mirrored (MY) and one east of it stands upright (R0). A
column lines its macros up on the edge that faces its channel and hangs
from the north edge of the core. The rows left south of the shorter
columns carry the block stream's fan-out to the nineteen write ports.

.. list-table:: Columns from west to east, run P2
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
     - 76.080 to 109.330
   * - lane 1 data
     - ``u_data_ram0``, ``u_data_ram1``
     - MY
     - 109.330 to 126.050
   * - lane 1 index and filter
     - ``u_index_ram``, ``u_filter_lo``, ``u_filter_hi``
     - R0
     - 169.358 to 202.608
   * - separator keys
     - ``u_sep_ram0``, ``u_sep_ram1``
     - MY
     - 202.608 to 219.328
   * - handles
     - ``u_handle_ram0``, ``u_handle_ram1``
     - R0
     - 275.650 to 292.370
   * - lane 2 data
     - ``u_data_ram0``, ``u_data_ram1``
     - MY
     - 292.370 to 309.090
   * - lane 2 index and filter
     - ``u_index_ram``, ``u_filter_lo``, ``u_filter_hi``
     - R0
     - 352.398 to 385.648

Columns whose backs meet (a lane's index column and the next data column,
or the separator column) abut, since neither edge has pins. The index
macro is narrower than the filter macros below it, which leaves a pocket of
rows east of it in each lane. Data columns are 168 um tall and index
columns 177.6 um, against a core of 196.6 um.

Channels
--------

After the columns and the two 12 um edge channels, the width that is left
is shared out between the lane channels and the shared channel in the ratio
40 to 52. Every macro has a 2 um halo, cut from the rows, so the widths
below are rows of standard cells.

.. list-table:: Channels, run P2
   :header-rows: 1

   * - Channel
     - Holds
     - Rows (um)
   * - west edge
     - first through-bus stage
     - 12.00
   * - lane 0, 1 and 2
     - the lane's control, searcher, filter unit and value reader
     - 39.31 each
   * - shared
     - ``cmd_ingress``, ``top_index``, ``dispatcher``,
       ``result_arbiter``, ``ahb_regs``, the crossings, ``block_router``,
       ``fetch_arbiter``, second through-bus stage
     - 52.32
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

.. list-table:: Stage regions, run P2
   :header-rows: 1

   * - Stage
     - x (um)
     - y (um)
   * - 1
     - 2.052 to 14.052
     - 91.530 to 109.350
   * - 2
     - 221.328 to 273.650
     - 98.280 to 102.600
   * - 3
     - 387.708 to 399.708
     - 91.530 to 109.350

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
     - sparse vertical straps
     - 0.544, 21.6
   * - M8, M9
     - mesh, with the block's supply pins on M9
     - 1.6, 10.8

Vias from M6 up get an explicit cut pitch (0.078 um for V6 and V7, 0.114 um
for V8), because the default arrays break the cut spacing rules.

Clocks
------

Signals are routed on M2 to M7 and clocks on M4 to M7. The tree is not
built yet, and run P2 timed with ideal clocks. We intend it as follows.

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

Scan
----

Flops are replaced by SDFH scan flops after the taps and stitched after
global placement into 16 chains. Each clock's flops are cut into vertical
strips of equal count, one a chain, and a chain climbs the west half of its
strip and comes down the east half, so that both ends lie near the scan
pins. No chain ends on a synchroniser's first stage. The order is written
to ``build/flow/results/scan_chains.txt``, one flop a line.

.. list-table:: Chains, run P2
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

Run P2 after detailed placement, at SS with placement parasitics and ideal
clocks, after port buffering and electrical repair but with no timing
repair:

.. list-table:: Setup at SS, run P2
   :header-rows: 1

   * - Clock
     - Worst slack
     - Total negative slack
     - Failing endpoints
   * - ``clk``
     - -235.0 ps
     - -31.8 ns
     - 407
   * - ``dma_clk``
     - +236.3 ps
     - 0
     - 0
   * - ``hclk``
     - +639.0 ps
     - 0
     - 0

The worst path is the core's synchronous reset: it leaves the second
stage of ``reset_sync`` and crosses the die through ten buffers to lane 0's
``data_tag`` register, 1,352 ps in all. The worst ``dma_clk`` path is the
scan input of chain 14.

Open
----

* Timing-driven global placement took 22 minutes at this size and
  routability-driven placement diverged once the stage regions were
  placed, so global placement runs on wirelength alone.
* The arrangement is written for three lanes. At two lanes the data
  column does not fit the core height and the script stops with a
  message, and at four the channel widths are still to be checked against
  the macro pins.
* Hold is not yet timed at FF, and no timing repair or clock tree follows
  detailed placement.
