Run F3: first closure pass
==========================

Run F3 took the RTL of ``5b62544`` (long values, port registers and the
result skid on top of the frozen RTL) through the flow of ``f0c3f23``:
clock trees from the leaf level (run T2), scan chains restitched by leaf,
repair on the first global route, a fresh global route, and detailed
routing, at 12 threads (``make -k signoff THREADS=12 CPUS=0-11``). The ECO
stage on the routed database was stopped in its incremental global route
(below), so the final stage ran in a scratch folder on the routed database
itself, and ``signoff`` judged that layout through a copy of
``signoff/sst_lookup.toml`` whose ``[files]`` point at the scratch results
(configuration of ``34506fe``).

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
     - -57.7
     - -61.4, 783
     - -53.8, 295
     - 850 gate copies, 405 leaf drivers, 4,096 balance buffers; leaves at
       440 to 492 ps (clk) and 323 to 343 ps (dma_clk) at SS
   * - tree, after repair
     - +20.5
     - +4.2
     - -1.2, 1
     - 4,513 hold buffers; 97,280 standard cells; SLVT 11.9%
   * - first global route
     - -120.7, 5 endpoints
     - -103.8, 874
     - -19.9, 12
     - then 636 buffers and 117 resized cells for slew and capacitance,
       and setup repair to +20.3 ps
   * - second global route
     - -22.7, 1 endpoint
     - -93.2, 773
     - -28.7, 11
     - overflow 188, 171 of it within x 200 to 250 um, y 175 to 200 um
   * - detailed route, extracted
     - -61.7, 24 endpoints
     - -96.6, 883
     - -53.0, 12
     - 11 router violations after nine iterations

Hold misses within the 10 ps margin on the first global route, by
endpoint: 560 input ports, 445 registers, 213 memory inputs and 101 scan
inputs. Most of the input-port misses end at the new pin registers, which
now take the port's data in the clock's mean arrival straight from the pin.

Detailed routing converged where F2's had not. Violations after each of the
nine iterations::

    23648 4762 3722 209 91 56 32 32 11

(F2: 39,584 after the first and 791 after the ninth.) The run took 57
minutes with a peak of 39.3 GB.

ECO stage
---------

The ECO stage read the extracted routed database and repaired it:
``repair_design`` put 271 buffers on 221 nets and resized 43 cells, setup
repair resized 50 cells, and hold repair added 2,509 buffers on 1,381
endpoints (RSZ-0064: some within the margin were left). Legalisation with
the unchanged cells locked moved the new cells, and 10,370 nets lost their
wires for rerouting. ``global_route -end_incremental`` then ran for 22
minutes on one thread without finishing and was stopped, to leave time for
sign-off in this session. The stage is committed as it is and has not yet
completed a run.

Sign-off
--------

``signoff run`` on the scratch copy, 13 threads (``SIGNOFF FAIL``).
Tool lines::

    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.061733 ns, gen_lane[0].u_lane/u_data_ram1.u_macro/rd_out[52] to
                 gen_lane[0].u_lane/u_index_ram.u_macro/addr_in[0]; 24 of 33343 endpoints miss, by 0.3338 ns in all
            fail hold/func/FF: -0.083054 ns, gen_lane[1].u_lane/u_value_reader.hold_q[8]$_DFF_P_/QN to
                 u_cmd_ingress.pin_data_q[24]$_DFF_P_/SI; 876 of 33342 endpoints miss, by 21.83 ns in all
    OPEN  clocks       19 of 22 items passed
            fail port_skew/func/SS/clk: 0.12101 ns (at most 0.0588), u_cmd_ingress.pin_data_q[154]$_DFF_P_/CLK
                 at 0.6532, mean 0.5322; 141 of 849 port registers over
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 1006 pins over; worst u_block_router.u_out_gate.u_icg_clone23/SE 1.474 ns
            fail capacitance/func/SS: 4 pins over; worst gen_lane[1].u_lane/_30841_/Y 28.93 fF (at most 23.04)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.2597 % (at most 3), 22.8 mV at u_top_index.u_handle_ram0.u_macro (280.338, 177.888)
            fail drop/VSS: 3.0267 % (at most 3), 21.2 mV at clkbuf_0_clk (174.312, 104.76)
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row sst_lookup:drc: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row sst_lookup:lvs: remove the row
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row sst_lookup:mutants:all: remove the row

    OPEN  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 11 in routing/violations.txt: gen_lane[0].u_lane/data0_rdata[0] and
                 inst:gen_lane[0].u_lane/u_data_ram1.u_macro at 32.760 114.744 um, ...
    FAIL  rtl          7 of 8 items passed
            fail pending/*: nothing fails under the pending row sst_lookup:rtl: remove the row
    FAIL  record       11 of 18 items passed  (runs/signoff.csv holds run F2)

The DRC, LVS, rtl and mutant failures are only their stale pending rows,
which are now removed (the rtl check passes with the ``[[retimed]]`` entry
of run Q1): the layout has no DRC marker in a judged rule and no LVS
short, and the bench catches 27 of 30 mutants and 16 of 20 in control
logic. Lock, design, bench, coverage, size, structure, placement, grid,
crossings, equivalence, macros, power, gate-level simulation, parasitics,
corners, constraints, exceptions and the SDC pass. Port registers of
``dma_clk`` and ``hclk`` are within their windows, and every clock pin is
within 60 ps of slew at TT.

.. list-table::
   :header-rows: 1

   * - check
     - run F2
     - run F3
   * - setup at SS
     - -276.3 ps, 548 endpoints
     - -61.7 ps, 24 endpoints
   * - hold at FF
     - -167.0 ps, 3,300 endpoints
     - -83.1 ps, 876 endpoints
   * - hold buffers
     - 14,369
     - 4,513
   * - clk port registers from the mean (SS)
     - 102 ps
     - 121 ps
   * - dma_clk port registers from the mean (SS)
     - 208 ps
     - within 50 ps
   * - clock-pin slew at TT
     - 223 ps
     - within 60 ps
   * - pins over the slew limit at SS
     - 1,035
     - 1,006
   * - router violations
     - 791
     - 11 (M4 spacing at memory pins)
   * - DRC markers, LVS shorts
     - 20, 97
     - 0, 0
   * - IR drop VDD / VSS
     - 3.41% / 3.18%
     - 3.26% / 3.03%
   * - mutants
     - 24 of 30
     - 27 of 30
   * - power
     - 134.3 mW
     - 139.1 mW

Causes read from the reports:

* The 11 routing markers are each at a memory's read-data bit 0, the
  lowest pin of the upper macro of a stacked pair, against the macro
  below it. The stacked macros abut, so the pin's wire has no room to
  leave on M4.

* The slew misses are the test enables of the 850 clock gate copies, one
  net from the scan mode's buffer. Repair passes over it because the
  SDC holds ``scan_mode`` by case analysis, the same trap as the scan
  enable in run F1.
* The command pin registers take ``cmd_data`` straight from the pin, so
  their hold rests on the clock arriving no later than the mean. They are
  both the latest port registers on ``clk`` and the worst hold endpoints.
* The worst setup path runs from a data memory's read data into the index
  memory's address in lane 0, across the lane's channel.

Own scripts on F3's final database and netlist: the scan shift simulation
passes (14,598 flops, 16 chains, 23,787 shift edges, two seeds) and fails
on its swapped-chain case, the floorplan check passes (10 of 10, with the
current netlist at 46.8% of the core, not judged) and the four-state reset
check passes and fails on its bad case. The bench at four lanes passes.

Not run
-------

The ECO stage's routing and everything after it on its database. The
bump-point check was not rerun on F3 (the grid is unchanged; it passed on
run T4's grid). ``--record`` was not given, so ``runs/signoff.csv`` still
holds run F2.
