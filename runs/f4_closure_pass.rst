Run F4: second closure pass
===========================

Run F4 took the RTL of ``5b62544`` through the flow of ``6e40e0e`` to
detailed routing (``make grt THREADS=12 CPUS=0-11``, then ``make -k
signoff THREADS=10 CPUS=0-9``), with these changes against run F3:

* Port budgets are read again after each new set of parasitics. F3 read
  the SDC with the database, before any wire was estimated, so every
  input budget counted from a mean arrival about 100 ps short of the
  routed one. On F3's first global route that gave 560 input-port hold
  misses that sign-off does not see.
* Macro columns stand in the middle of the core's height (run T4), and
  stacked macros stand 0.96 um apart for their lowest pin's M4 wire.
* Long clock wires are repaired after the memories join the tree.
* M7 straps at a 10.8 um pitch (was 21.6) and 2 um straps on M8 and M9
  (was 1.6), for F3's 3.26% drop. The bump points were regenerated.
* Setup margin on the first global route 40 ps (was 20).

The ECO stage (flow of ``cc42c41``) was stopped, and the final stage
took the routed database straight from detailed routing
(``FINAL_FROM=12_routed.odb``, commit ``1f5c31c``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - clk setup WNS (ps)
     - clk hold WNS (ps), endpoints
     - dma_clk hold
     - notes
   * - tree, before hold repair
     - -57.5
     - -65.5, 606
     - -46.9, 292
     - 851 gate copies, 425 leaf drivers, 4,010 balance buffers; clk
       leaves at 423 to 487 ps at SS
   * - tree, after repair
     - +39.2
     - +5.0
     - +9.4
     - 4,492 hold buffers; 97,300 standard cells; SLVT 11.8%
   * - first global route
     - -29.2, 2 endpoints
     - -9.8, 9
     - -8.1, 3
     - F3: -120.7 ps and -103.8 ps on 874; 13 overflow cells of one
       track; then 585 buffers on 306 nets and setup repair to +40.0 ps
   * - second global route
     - -18.5, 5 endpoints
     - -21.3, 174
     - +7.3
     - overflow 17 (F3: 188); 22% of the tracks in use, M7 4%
   * - detailed route, extracted
     - -70.5, 38 endpoints
     - -30.6, 57
     - -4.2, 1
     - no router violation after eight passes (F3: 11 after nine)

Hold misses within the 10 ps margin on the first global route, by
endpoint: 105 input ports, 69 memory inputs, 61 scan inputs and 26
registers (F3: 560, 213, 101 and 445).

Detailed routing converged to zero. Violations after each pass::

    34328 5881 4509 229 38 7 7 0

It took 132 minutes at 10 threads with a peak of 38.6 GB, against F3's 57
minutes at 12 threads from 23,648. The first pass alone took 34 minutes.

Global-route usage::

    Layer   Resource   Demand   Usage   Overflow
    M2      1443244    325949   22.58%  7
    M3      1882178    603013   32.04%  1
    M4      1452076    289132   19.91%  7
    M5      1670119    338016   20.24%  1
    M6      1825002    522250   28.62%  1
    M7      1323754     56753    4.29%  0

ECO stage
---------

The stage read the extracted routed database (setup -70.5 ps on 38
endpoints, hold -30.6 ps on 57). Repair put 247 buffers on 222 nets for
slew, resized 33 cells for setup and added 485 hold buffers on 409
endpoints, which took the estimate to +11.4 ps of setup and +10.0 ps of
hold. Legalisation with the unchanged cells locked left 1,568 nets to
reroute, and the incremental global route finished within a minute
(F3's, with 10,370 nets and overflow 188, had not ended after 22).
Detailed routing then reported 1,364,983 markers at 20% of its first
pass and 1,732,591 at 30%, at 44 GB of the machine's 47, each on a
single net (for example ``net7347`` on M3 at (330.44, 40.00) um). The
stage was stopped after 15 minutes of routing. The routed nets'
existing wires and the new guides are the likely conflict; the next
attempt destroys every wire and routes from the guides, or reroutes only
the changed nets in a scratch session.

Sign-off
--------

``make signoff-full FINAL_FROM=12_routed.odb THREADS=12 CPUS=0-11``
(``signoff run signoff/sst_lookup.toml -j 12 --record``). Tool lines::

    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.070499 ns, gen_lane[1].u_lane/beat_buf[0]$_DFF_P_/QN to
                 u_block_router.u_skid_gate.u_icg/ENA; 38 of 33344 endpoints miss, by 1.074 ns in all
            fail hold/func/FF: -0.015144 ns, scan_in[2] to gen_lane[0].u_lane/beat_data[159]$_DFF_P_/SI;
                 56 of 33343 endpoints miss, by 0.2235 ns in all
            fail hold/shift/FF: -0.032219 ns, rst_n to u_reset_sync.stage1_q$_DFF_P_/D;
                 57 of 33344 endpoints miss, by 0.2557 ns in all
    OPEN  clocks       21 of 22 items passed
            fail port_skew/func/SS/clk: 0.063763 ns (at most 0.0588),
                 u_cmd_ingress.pin_data_q[129]$_DFF_P_/CLK at 0.5463, mean 0.4826; 12 of 849 port registers over
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 447 pins over; worst gen_lane[1].u_lane/u_value_reader.u_value_gate.u_icg/SE 0.6475 ns
            fail capacitance/func/SS: 2 pins over; worst gen_lane[1].u_lane/_30839_/Y 27.58 fF (at most 23.04)
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row sst_lookup:ir: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row sst_lookup:routing: remove the row

IR drop is 2.22% on VDD and 2.23% on VSS, and routing has no marker, so
only their stale pending rows failed; both rows are now removed. Lock,
size, design, structure, placement, grid, bench, equivalence, coverage,
crossings, LVS, parasitics, corners, power, gate-level simulation,
macros, DRC, mutants, exceptions, constraints and the SDC pass.

.. list-table::
   :header-rows: 1

   * - check
     - run F3
     - run F4
   * - setup at SS
     - -61.7 ps, 24 endpoints
     - -70.5 ps, 38 endpoints
   * - hold at FF (func)
     - -83.1 ps, 876 endpoints
     - -15.1 ps, 56 endpoints
   * - hold at FF (shift)
     - not listed
     - -32.2 ps, 57 endpoints
   * - clk port registers from the mean (SS)
     - 121 ps, 141 over
     - 63.8 ps, 12 over
   * - pins over the slew limit at SS
     - 1,006
     - 447
   * - router violations
     - 11
     - 0
   * - IR drop VDD / VSS
     - 3.26% / 3.03%
     - 2.22% / 2.23%
   * - global-route overflow
     - 188
     - 17

Causes read from the reports:

* The setup misses run from a lane's beat buffer into the block router's
  skid-gate enable and, as in F3, across a lane's channel. The ECO stage's
  setup repair took them to +11.4 ps in its estimate, but its routing did
  not complete.
* The worst func hold endpoints are scan inputs from the scan-in ports
  and registers between neighbouring leaves. In shift mode ``rst_n`` is
  timed into the reset synchroniser's first stage with a zero minimum
  budget, which no stage repairs.
* The slew misses are again test enables of clock gates, now of lane 1's
  value-reader gate and its copy. The lifted case analysis buffered most
  of them (F3: 1,006 pins, 1.47 ns).

Own scripts on F4's final database and netlist: the floorplan check
passes (10 of 10), the bump points match the grid, the scan shift
simulation passes on every chain and fails on its swapped-chain case,
and the four-state reset check passes and fails on its lost-reset case.
The bench at four lanes did not build. Make stopped with ``wait: No
child processes`` once, and the script's 15-minute build time-out ended
two more tries, the last on seven cores of a nearly idle machine.
``make views`` wrote every view, and its read-back check failed: 113
drivers have no parasitics in the SPEF.

Views
-----

The read-back check counted every driver that ``report_parasitic_annotation``
listed as unannotated::

    READ spef unannotated_drivers 113
    Error: views_check.tcl, 82 113 drivers have no parasitics in sst_lookup.spef

With ``-report_unannotated`` on the same views, and the final database read
for each driver's net, none of the 113 has a load:

.. list-table::
   :header-rows: 1

   * - drivers
     - count
   * - input ports that no logic reads (``ahb_haddr[1:0]``,
       ``ahb_htrans[0]``, ``ahb_hwdata[15:9]``, ``ahb_hwdata[31:26]``)
     - 16
   * - the tree's dummy loads ``clkload0`` to ``clkload66``, output open
     - 67
   * - BUFx2 ``_26306_`` to ``_26321_`` on the tie that drove
       ``scan_out[15:0]`` before stitching, output open
     - 16
   * - repair buffers whose net has no load (``wire6035``, ``wire7279``,
       ``wire7282``, ``wire7284``, ``wire7286``, ``wire7288``, ``wire7290``,
       ``load_slew6038``)
     - 8
   * - ``rd_out[7:5]`` of both handle memories
     - 6

Extraction writes no net without a wire, so these have no parasitics, and
no reader of the views times them. Every net with a load is in the SPEF, and
no driver is partly annotated. The SPEF is not missing anything, so the
writer stays as it is. The check now follows each unannotated driver to
its net and fails only on one with a load, or on any partly annotated
driver. Its bad case (``make views-check-bad-spef``) removes the first
loaded net of lane 0 from a copy of the SPEF:

.. list-table::
   :header-rows: 1

   * - SPEF
     - unannotated
     - without load
     - with load
     - result
   * - F4's views
     - 113
     - 113
     - 0
     - pass
   * - without ``gen_lane[0].u_lane/_00000_``
     - 114
     - 113
     - 1
     - fails on ``gen_lane[0].u_lane/fetch_valid$_SDFFE_PN0P_/QN``

The 16 tie buffers and the 8 repair buffers serve no function. The stitch
script's ``release_port`` means to remove a port's old driver, but counts
the buffer's still connected input as a use and keeps it. Where the repair
buffers lost their loads was not traced.

Not run
-------

The ECO stage's routing, and so its repairs. The bench at four lanes.
