Run P5: data ports registered at their pins
===========================================

Run F2's worst setup path at SS started at the input port ``blk_tdest[0]``.
It spent 530 ps of the 1,176 ps period in the input budget, then went
through the block router's id match and five long-wire buffers to
``u_block_router.out_lane_q[2]``. To find every port of that kind,
``flow/port_paths.tcl`` (``make port-paths``) lists, for every data port,
the worst path at SS to its first register (inputs) or from its last
register (outputs) on a repaired database, with the cells on it, the
Manhattan distance from the pin to that register, the delay and the slack.
Clocks, resets and scan ports are left out.

Ports before
------------

``f2_port_paths.txt`` is the report on run F2's ``9_repaired.odb`` (SS,
placement parasitics, ideal clocks). By interface::

    bus            ports with_logic max_logic max_distance min_slack  worst_port
    blk_tdata        256        256         1       124.0    333.4  blk_tdata[118]
    blk_tdest          8          8         6       156.8    -30.6  blk_tdest[0]
    blk_tvalid         1          1         2       109.4    278.0  blk_tvalid
    cmd_data         192        192         6        85.9     50.2  cmd_data[153]
    cmd_valid          1          1         2        42.5    290.0  cmd_valid
    fetch_ready        1          1         2        61.6    511.6  fetch_ready
    res_tready         1          1         5       230.1     61.1  res_tready

Every ``blk_*`` and ``cmd_*`` input had logic in front of its first
register: the skid select, the id match and the command decode. The worst
path of ``res_tready`` ran 230 um, through the result arbiter's lane ready
back to lane 0's value reader. Every output came straight from a register
(with the flop's output inverter and the port buffer). ``dma_in`` and
``dma_out`` were clean.

Changes
-------

* ``block_router``: every ``blk_*`` input goes into a pin register with no
  reset and no logic in front, loaded through its own clock gate. The id is
  matched from these flops in the next cycle. The pin register holds a beat
  that cannot move on, and the skid and output registers follow it, so the
  stream still moves one beat a cycle. ``blk_tready`` still comes from a
  flop, and is lowered a cycle ahead when the skid register and the pin
  register could both be full.
* ``cmd_ingress``: ``cmd_valid`` and ``cmd_data`` go into a pin register of
  the same kind, and the decode moves behind it.
* ``result_arbiter``: a skid register stands beside the output register,
  and the lanes and the control path are stalled only while the skid
  register is full. A beat taken in a cycle where ``res_tready`` holds the
  output register goes into the skid register. ``res_tready`` then reaches
  only flops (the enables of the two registers, their valid flags and the
  completion count), and the port still moves one beat a cycle within a
  packet. The grant still leaves one idle cycle between packets, as it did
  before.

A first version of the result arbiter took a beat only into an empty
output register, as ``fetch_arbiter`` does. That kept ``res_tready`` to the
flop of ``res_tvalid`` (2 cells, +408.8 ps after repair), but the port then
sent at most one beat in two cycles, which doubles the port time of a long
value. The skid register costs 291 flops and one clock gate.

The AHB-Lite inputs keep their logic, because a read takes no wait state
and a read right behind a descriptor write returns the written value. Their
paths stay within 45 um and have 640 ps or more of slack on the 400 MHz
clock. ``fetch_ready`` already reaches only the flop of ``fetch_valid``.
``blk_tready`` comes from a flop about 63 um from its pin with no logic.

Run
---

The flow through timing repair ran on one thread on this RTL in a scratch
folder (``make repair`` and ``make port-paths`` with ``THREADS=1``), about
11 minutes. Synthesis gave 70,012 logic cells (68,535 before), 14,460
flops (13,707) and 51 clock gates (48), in 10,092.2 um2 of standard cells
(9,811.4). The 753 new flops are the 268 block stream and 194 command pin
flops and the 291 flops of the result skid register and its flag.

::

    FLOORPLAN cell_area_um2 10088.8 macro_area_um2 26190.4 core_um 399.276 x 197.370 die_um 403.380 x 201.690 utilisation 0.460
    TIMING clk     setup worst_slack_ps -101.0 tns_ps -3572.0 violating_endpoints 129    (before repair)
    TIMING clk     setup worst_slack_ps 50.5 tns_ps 0.0 violating_endpoints 0            (after repair)
    TIMING dma_clk setup worst_slack_ps 237.5 tns_ps 0.0 violating_endpoints 0
    TIMING hclk    setup worst_slack_ps 651.3 tns_ps 0.0 violating_endpoints 0

.. list-table::
   :header-rows: 1

   * - Port
     - Run F2: logic, distance, slack
     - Run P5: logic, distance, slack
   * - ``blk_tdest``
     - 6 cells, 156.8 um, -30.6 ps
     - none, 10.7 um, +553.8 ps
   * - ``blk_tdata``
     - 1 cell, 124.0 um, +333.4 ps
     - none, 35.9 um, +531.3 ps
   * - ``blk_tvalid``
     - 2 cells, 109.4 um, +278.0 ps
     - none, 3.2 um, +558.2 ps
   * - ``cmd_data``
     - 6 cells, 85.9 um, +50.2 ps
     - none, 59.5 um, +377.9 ps
   * - ``cmd_valid``
     - 2 cells, 42.5 um, +290.0 ps
     - none, 2.8 um, +446.9 ps
   * - ``res_tready``
     - 5 cells, 230.1 um, +61.1 ps
     - 3 cells, 53.9 um, +262.8 ps
   * - worst clk endpoint after repair
     - -30.6 ps (``out_lane_q[2]``)
     - +50.5 ps (lane 2 searcher and index memory, the repair margin)

The worst path of ``res_tready`` now ends at the completion count
(``done_status``). Its other endpoints are the enables of the output and
skid registers (+346.8 ps at the skid register's clock gate), their valid
flags and ``done_valid``. None of them is in a lane or in the grant.

The id match now runs from ``u_block_router.pin_dest_q`` to
``out_lane_q[0]`` in a whole cycle, with +155.2 ps after repair. It still
crosses from the south edge to the lanes' wait registers, and is the path
to watch on routes.

Before repair the worst endpoints were lane memory addresses and searcher
registers, down to -101.0 ps (run F2: -100.1 ps on lane memory addresses,
behind the router), and repair met them all. The placement is not the same
as run F2's, because the die is larger (below).

The floorplan derives the die from the synthesized cell area, so 281 um2
more cells gave a die of 403.380 x 201.690 um (81,358 um2) against the
401.760 x 200.880 um fixed at RTL freeze. On this RTL the die-area goal
fails until the floorplan takes the frozen die.

On the same RTL, ``signoff run signoff/sst_lookup.toml --only
lock,design,bench,coverage`` passed every run of the bench, with
``bench_lookup_mps`` at 23.56 and ``bench_lane_hold_max`` at 126, and
coverage of 100% of lines (1,292) and branches (564).
``tests/reset_x/run.sh`` passed (2,512 samples).

Not run: mutants, gate-level simulation, the clock tree, routing and every
sign-off check after placement.
