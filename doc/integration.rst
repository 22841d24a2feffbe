Integration notes
=================

``sst_lookup`` is a flat ASAP7 block of 401.760 x 200.880 um with 19 SRAM
macros inside. It runs on three asynchronous clocks, takes its supply on
M9 and routes signals on M1 to M7, so the top must route around it. Every
data input is registered at the boundary and every data output comes from
a register. These notes give what the top needs to place, power, clock and
time the block. The ports and their behaviour are specified in
:doc:`interface`, and the function in :doc:`spec`.

Figures name the run that made them. Run F12 was the base revision's
closing run on the cache's databases, signed off by ``make signoff-full``
(``SIGNOFF PASS``, see the README). Run RL1, the release run, rebuilt the
base from a clean checkout and signed it off (``SIGNOFF PASS``; port
windows at SS ``clk`` 44.2 ps, ``dma_clk`` 28.7 ps, ``hclk`` 4.2 ps; IR drop
2.19% and 2.16%; 139.0 mW); its views are those that the release hands
off. ECO A's run A3 is signed off too (``make eco-a-signoff``,
``SIGNOFF PASS``); its figures at the ports equal the base's within a few
picoseconds (port windows at SS: ``clk`` 48.4 ps against the base's 42.2,
``dma_clk`` 32.8 against 27.2). ECO B's run B5 is signed off too
(``make eco-b-signoff``, ``SIGNOFF PASS``; ``clk`` 50.6 ps, ``dma_clk``
22.8 ps).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Logic
   * - ``clk``
     - north edge, M5
     - 1.176 ns (850 MHz)
     - 35 ps
     - everything but the through bus and the AHB-Lite slave
   * - ``dma_clk``
     - west edge, M4
     - 1.0 ns
     - 30 ps
     - ``dma_pipe``
   * - ``hclk``
     - north edge, M5
     - 2.5 ns (400 MHz)
     - 75 ps
     - ``ahb_regs`` and the fabric halves of ``config_sync`` and
       ``status_sync``

Each clock enters at its port and is buffered inside the block, and the
block creates no clock of its own. The three clocks are asynchronous to one
another, so the top needs no phase relation between them. Hold uncertainty
is 8 ps on every clock. In scan shift every clock runs at 100 MHz with
``scan_mode`` and ``scan_en`` high.

``hclk`` may stop while ``rst_n`` is high and ``CONFIG_STATUS`` reads bit 1
set and bit 0 clear, so that the core holds the descriptors last written.
Lookups go on, and ``STICKY``, ``LOOKUPS`` and ``FOUND`` catch up when
``hclk`` runs again.

The top sees each clock's insertion delay through the timing models, which
give it as the clock pin's minimum and maximum clock tree path. On the
routed layout of run F3 the mean arrival of ``clk`` at its registers was
532 ps at SS. The views use the mean arrival at each corner and write it at
the head of each SDC view. A trial of the view scripts on run F4's database
after the clock tree, with parasitics estimated from placement, gave these
means:

.. list-table:: Mean clock arrival at the registers (ps), run F4 after the tree
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 497.5
     - 390.6
     - 331.0
   * - ``dma_clk``
     - 382.9
     - 314.0
     - 277.0
   * - ``hclk``
     - 125.3
     - 90.2
     - 70.9

They move once the wires are routed.

Port budgets
------------

A port's budget is the part of the clock period that the outside may take.
It counts from the mean clock arrival at the block's registers, so that the
tree's insertion delay is the block's own. The inside part is the period
less the budget and the setup uncertainty. Every input may change at the
mean arrival (an input delay of 0 for hold), and every output needs no
hold time outside.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Clock
     - Budget outside
     - Inside the block
   * - commands
     - north
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[191:0]``
     - ``clk``
     - 640 ps
     - 501 ps
   * - results
     - north
     - ``res_tvalid``, ``res_tready``, ``res_tdata[255:0]``,
       ``res_tkeep[31:0]``, ``res_tlast``
     - ``clk``
     - 590 ps
     - 551 ps
   * - block stream
     - south
     - ``blk_tvalid``, ``blk_tready``, ``blk_tdata[255:0]``,
       ``blk_tdest[7:0]``, ``blk_tuser``, ``blk_tlast``
     - ``clk``
     - 530 ps
     - 611 ps
   * - fetch requests
     - south
     - ``fetch_valid``, ``fetch_ready``, ``fetch_data[63:0]``
     - ``clk``
     - 470 ps
     - 671 ps
   * - through bus in
     - west
     - ``dma_in[287:0]``
     - ``dma_clk``
     - 400 ps
     - 570 ps
   * - through bus out
     - east
     - ``dma_out[287:0]``
     - ``dma_clk``
     - 450 ps
     - 520 ps
   * - AHB-Lite slave
     - north
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1.25 ns
     - 1.175 ns
   * - scan, chains 0 to 12
     - south
     - ``scan_in[12:0]``, ``scan_out[12:0]``
     - ``clk``
     - 353 ps (30%)
     - 788 ps
   * - scan, chains 13 and 14
     - south
     - ``scan_in[14:13]``, ``scan_out[14:13]``
     - ``dma_clk``
     - 300 ps (30%)
     - 670 ps
   * - scan, chain 15
     - south
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 750 ps (30%)
     - 1.675 ns
   * - scan controls
     - south
     - ``scan_en``, ``scan_mode``
     - all three
     - 30% of each period
     -

In scan shift every port has 3.0 ns (30%) of the 10 ns period. ``rst_n`` is
asynchronous. It reaches only the first flop of the reset synchroniser, and
the SDC bounds that wire to one ``clk`` period with no hold check.
``clk``, ``dma_clk``, ``hclk`` and every input are timed with a BUFx2
driver (``BUFx2_ASAP7_75t_R``) and every output with a 5 fF load.

The registers at the ports must lie within 5% of the period of the mean
arrival at every corner (59 ps on ``clk``). Run F3 met this on ``dma_clk``
and ``hclk`` and missed it on ``clk`` by up to 121 ps at SS, at the
command pin registers. Run F9 met it on all three clocks (``clk`` 46.6 ps
at SS, ``dma_clk`` 38.2 ps against 50 ps), and run F12 meets it with
``clk`` at 42.2 ps, ``dma_clk`` at 27.2 ps and ``hclk`` at 5.4 ps at SS.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Kind
     - Least length
   * - ``rst_n``
     - ``clk``
     - any time at the pin, synchronised by ``reset_sync`` on assertion
       and on release
     - 34 ``clk`` and 16 ``hclk`` cycles (40 ns at the rated periods)
   * - ``hresetn``
     - ``hclk``
     - synchronous to ``hclk`` (AHB-Lite rules), with the AHB-Lite budget
     - 4 ``hclk`` and 6 ``clk`` cycles (10 ns at the rated periods)

Both lengths hold with ``clk`` and ``hclk`` running, at the rated periods
or slower. The assertion of ``rst_n`` is synchronised too, and :doc:`spec`
(Resets) gives the first ``clk`` edge at which the ports see it. At
power-up both resets are applied, each for at least its length. The resets
need no order. Either one may be applied alone at any time, and both
together, and each alone has the single outcome given in :doc:`spec`. Note
that after a core reset ``cmd_ready`` stays low until the fabric side has
sent its table descriptors once more, so ``hclk`` must run for the block to
take commands. While ``rst_n`` is low, upstream must drop every fetch
request that was outstanding when it fell or was taken since, and any
partly sent block. ``dma_clk`` has no reset, and ``dma_out`` is undefined
for the first three ``dma_clk`` cycles.

Through bus
-----------

``dma_out`` is ``dma_in`` three ``dma_clk`` cycles later, through exactly
three register stages of 288 flops each. The stages stand in the 12 um
channel at the west edge, in the shared channel near the middle of the
block and in the 12 um channel at the east edge, all at mid-height where
the bus crosses the macro columns on M6. The pins sit on M4 in the middle
half of the west and east edges.

At the west edge ``dma_in`` must arrive within 400 ps of the mean clock
arrival at the stage registers, which leaves 570 ps for the wire to the
first stage. At the east edge the third stage drives ``dma_out`` within
520 ps, and the outside has 450 ps to the neighbour's register. The
neighbours' budgets assume these three stages, so the top must not add or
remove one. The final stage of run F3 timed ``dma_clk`` at -10.6 ps of
setup on one endpoint, and the sign-off found its port registers within
their window.

Supply
------

The block has one supply, ``VDD``, and its ground, ``VSS``. Their pins are
the vertical M9 straps of the block's mesh (2.0 um wide at a 10.8 um
pitch), and the LEF gives every strap. The block assumes that the top feeds
each rail at bumps on M9 at a 50 um pitch, the ``VSS`` bumps half a pitch
off the ``VDD`` bumps in both directions, each bump on the nearest M9
strap of its own net. That is 32 feed points a rail, listed in
``signoff/power_sources.toml``, which ``flow/power_sources.tcl`` writes
from the grid (``make power-sources``). ``make power-sources-check`` fails
when the committed list no longer matches the grid.

The static drop inside the block is held to 3% of the supply on each rail,
counted from the bumps. The top's own drop to the bumps adds to it. Run F3
dropped 3.26% on ``VDD`` and 3.03% on ``VSS``. With M7 at the pitch of M8
and 2 um top straps, run F4 dropped 2.22% and 2.23%, run F9 2.23% and
2.22%, run F12 2.17% and 2.16%, and run RL1 2.19% and 2.16%, at the power
below.

Power
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Power at the workload
   * - F3
     - 139.1 mW
   * - F4
     - 139.0 mW
   * - F9
     - 139.0 mW
   * - F12
     - 139.0 mW
   * - RL1
     - 139.0 mW

The figure is the sign-off's power at TT in functional mode, with the
activity of the bench's sustained workload (``test=workload``) on the final
netlist and ``clk`` at 1.176 ns. It includes 66 mW for the 19 memories,
taken as always active at fixed figures (4 mW for each 256x128, 3 mW for
each 64x256 and 2 mW for each 256x64, ``[power]`` in
``signoff/sst_lookup.limits.toml``).

Views
-----

``make views`` writes the views of the base revision into
``build/flow/views`` from the final database
(``build/flow/results/final.odb``) and reads each one back in a fresh
OpenROAD session (``flow/views_check.tcl``). That session links the
netlist, requires every driver with a load to have parasitics in the SPEF,
reads every SDC view, and requires the LEF macro and each timing model to
have every port of the netlist, and each model to have timing arcs. KLayout
then reads the GDS, whose only top cell must be ``sst_lookup``
(``flow/views_gds.py``). Either fails on any error, and the session lists
each view's size. The views of ECO A and ECO B go into
``build/eco_a/flow/views`` and ``build/eco_b/flow/views`` from their own
final databases (``make views-eco-a``, ``make views-eco-b``). Each file is
rewritten when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``sst_lookup.gds``
     - layout
     - the flow's stream-out of the final DEF, copied
   * - ``sst_lookup.lef``
     - abstract: pins, outline, M9 supply pins, every layer blocked over
       the outline
     - ``write_abstract_lef -bloat_occupied_layers``
       (``flow/views_physical.tcl``)
   * - ``sst_lookup.v``
     - netlist without taps, fillers and decaps
     - ``write_verilog`` (``flow/views_physical.tcl``)
   * - ``sst_lookup.spef``
     - parasitics of every net with a wire
     - ``extract_parasitics`` with the kit's rules
       (``flow/views_parasitics.tcl``)
   * - ``sst_lookup_func_ss.sdc``, ``_tt``, ``_ff``
     - functional constraints at SS, TT and FF
     - ``write_sdc`` after ``constraints/func.sdc``, budgets fixed
       (``flow/views_sdc.tcl``)
   * - ``sst_lookup_shift_ss.sdc``, ``_tt``, ``_ff``
     - scan shift constraints at SS, TT and FF
     - the same from ``constraints/shift.sdc``
   * - ``sst_lookup_ss.lib``, ``_tt``, ``_ff``
     - timing models at SS, TT and FF
     - ``write_timing_model`` (``flow/views_liberty.tcl``)

The project's SDC picks, when it is read, the register whose clock arrives
nearest the mean on the layout it is read with, and counts the port
budgets from that register. The SDC views instead carry the final layout's
mean arrival as a number. Each input delay is the budget plus the mean
arrival of its clock at the view's corner, and each output delay the
budget less it, so the views read with the netlist alone and need no file
of the sign-off tools. The mean arrival differs between corners, so each
mode has one view a corner, written in a session that holds that corner
alone. The exceptions are written out in full, and their reasons stand in
``constraints/func.sdc`` and ``constraints/shift.sdc``.

Note that the views do not time the ports exactly as the project's SDC
does. The mean lies midway between the registers' early and late arrivals
under the 5% derates, while the project's SDC times its reference register
at its late arrival for setup and its early arrival for hold. On run F4's
database after the tree, at SS, ``cmd_data[0]`` had 25 ps more setup slack
and 47 ps more hold slack with the view than with ``constraints/func.sdc``,
and ``res_tvalid`` 25 ps less setup slack. Sign-off is judged with the
project's SDC.

Each timing model is written in an OpenROAD session that holds its corner
alone, because with several corners loaded every model takes the slow
corner's clock-to-output. The session reads the corner's functional SDC
view without its ``set_driving_cell`` lines, since the model would
otherwise count the BUFx2 driver of each clock port into every arc, and the
top adds its own driver. On run F4's database after the tree, that driver
added 37.5 ps at SS to the clock tree path and to every clock-to-output
arc. ``write_timing_model`` sets the port delays, the port loads and the
derates aside while it builds the model, so the arcs carry no 5% OCV
derate, and the top derates them as it derates a cell. The typical corner reads the kit's TT libraries, which the layout
flow does not use otherwise.

The kit's extraction rules hold one process corner, so one SPEF serves all
three corners. The GDS holds no layout for the 19 memories, because the
kit's fakeram macros are abstracts only, so a DRC or LVS run on the top
sees each memory as an empty cell.

Extraction writes no net without a wire, so a driver without a load has no
parasitics, and no reader of the views needs them. Among the 113 such
drivers of run F4 are 16 input ports that no logic reads
(``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[15:9]`` and
``ahb_hwdata[31:26]``). The read-back check therefore fails only on a
driver with a load, and ``make views-check-bad-spef`` shows it failing on a
copy of the SPEF without one loaded net.

Estimates
---------

The memories have one timing view, which is typical, and every corner reads
it with a 10% derate in place of 5%. Every timing figure on a path to or
from a memory (read data, address, write data and enables) rests on that
view and is an estimate. Run F3's worst setup path is one of them, from a
data memory's read data into the index memory's address. The memories'
power is not taken from any view. It is the fixed 66 mW above, so the power
figure and the IR drop are estimates as well.

The timing models and the SDC views' mean arrivals do not rest on the
memories' timing. No path from a port to its register, or from a register
to a port, passes through a memory, and the mean arrivals count registers
only.
