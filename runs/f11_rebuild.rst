Run F11: the base rebuilt from the committed files, with local ties
===================================================================

The machine was replaced and the cache with runs F9 and F10 was lost, so
run F11 rebuilt the base from the committed files: the RTL of ``5b62544``
through the flow of ``8be443d``, at the thread counts of runs F6, F9 and
F10 (``make grt THREADS=12 CPUS=0-11``, ``make route THREADS=10
CPUS=0-9``, ``make eco_vt THREADS=12 CPUS=0-11``, ``make eco THREADS=10
CPUS=0-9``, ``make slew_vt THREADS=8 CPUS=0-7``, ``make gds THREADS=12
CPUS=0-11``). Its one change against F10 is in the ECO stage: each load
of a constant net more than 20 um from the net's driver gets a tie cell of
its own (``local_ties`` in ``flow/slew_procs.tcl``), for F10's three last
slew pins.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - clk setup WNS (ps)
     - clk hold WNS at FF (ps)
     - notes
   * - synthesis to timing repair
     - 723
     -
     -
     - 73,448 logic cells, as in F4 and F6
   * - clock tree
     - 783
     - +39.2
     - +5.0 (placement parasitics)
     - 4,492 hold buffers, as in F4 and F6
   * - first global route pass
     - 1,704
     - -29.2 on the route, +40.0 after repair
     - -9.8, 9 endpoints
     - 587 slew buffers on 308 nets; F6's first route read -130.6 ps
   * - second pass
     - 1,314
     - -6.1 on the route, +50.0 after repair
     - -10.8, 22 endpoints
     - 238 slew buffers on 113 nets
   * - third global route
     - 694
     - +33.2
     - -32.3, 38 endpoints
     - overflow 18 (F6: 6)
   * - detailed route
     - 4,404
     -
     -
     - 9 passes (34,286 markers after the first, 1 after the last), peak
       38.7 GB
   * - threshold-voltage stage
     - 216 (with extraction)
     - +14.8
     - -34.9, 42 endpoints
     - 174 setup swaps
   * - ECO stage
     - 5,638
     - +14.8 (extracted, before its reroute)
     - +15.0 after repair (estimate)
     - 2,002 hold buffers, 184 slew buffers on 249 nets, 32 loads to local
       ties and 33 cells removed, 4,318 changed nets; full reroute with
       no violation after 12 passes
   * - slew stage
     - 434 (with extraction)
     - +14.7
     - +5.8
     - 121 pins over 288 ps on 57 nets, 51 swaps to SLVT, none undone;
       3 pins over 320 ps left, all on one net
   * - final stage and GDS
     - 332
     - +14.7
     - +5.8
     - 100,402 standard cells, SLVT 11.7%, LVT 27.3%, RVT 61.0%; loop
       +283.3 ps at SS

The stages up to the clock tree reproduced F4 and F6 exactly. The first
global route read -29.2 ps on 2 endpoints, as F4's did, where F6's read
-130.6 ps on 12, although no file that the route passes read has changed
since F6 (``git log 38cae1c..`` on them is empty). The global route is not
repeatable between these runs, so F11 is a new run from there on, not a
repeat of F6.

Local ties
----------

The ECO stage moved 32 loads to local ties, at 60.8 to 163.1 um from their
old drivers: 12 bits of the fetch request tags of the three lanes, 3 bits
of ``lane_res_keep`` and 17 of ``lane_sticky``. Their 32 BUFx2 drivers and
one TIEHI left without a load were removed. F10's three pins
(``_24931_/A1``, ``_25602_/A``, ``_24933_/A1``) are among the moved loads.

What the slew stage left
------------------------

Three pins over 320 ps at SS on the stage's own check: ``_16483_/A``
(326.4 ps), ``_14101_/A`` (326.3 ps) and ``_14103_/A`` (326.1 ps), all on
net ``_06607_``. Its driver ``_14096_`` is a BUFx2 at SLVT, fed by
``u_block_router.out_valid_q``, and drives 43.6 fF (38.0 fF of wire) to
seven loads in two groups about 70 um apart, with 247 ps at its own
output (a probe on ``12_slew_vt.odb`` with ``12_eco_rc.spef``). The
paths through it have 433 ps of setup slack. A flavour swap can do no
more for this net; a stronger driver is wider and needs its nets routed
again.

Sign-off
--------

``make signoff-full THREADS=12 CPUS=0-11`` (``signoff run
signoff/sst_lookup.toml -j 12 --record``), 2,467 s to its last check,
excerpt in `f11_signoff.txt <f11_signoff.txt>`_, figures in
``signoff.csv``. Verdict ``SIGNOFF OPEN``: 27 checks pass, electrical is
open on the pending row, and frozen, antenna, rebuilt, levels, faults
and record have nothing to judge.

.. list-table::
   :header-rows: 1

   * - check
     - run F9
     - run F11
   * - setup, func, SS / TT / FF
     - +13.1 / +202.5 / +289.9 ps
     - +14.7 / +185.6 / +274.7 ps
   * - hold, func and shift, SS / TT / FF
     - +28.5 / +19.1 / +6.9 ps
     - +29.2 / +19.6 / +5.8 ps (worst at FF into
       ``u_result_arbiter.skid_data_q[60]/SI``)
   * - slew, SS / TT / FF
     - 14 / 0 / 4 pins
     - 3 / 0 / 0 pins; the three loads of ``_06607_`` above, 326.4 ps
       at worst
   * - capacitance
     - passes
     - passes (18.4 fF worst at SS, limit 23.0)
   * - port registers from the mean, SS
     - ``clk`` 46.6, ``dma_clk`` 38.2, ``hclk`` 5.2 ps
     - ``clk`` 42.2, ``dma_clk`` 27.2, ``hclk`` 5.4 ps
   * - clock-pin slew at TT
     - 33.8 ps
     - 33.7 ps
   * - routing, DRC, LVS
     - pass
     - pass: 0 router violations, 0 shorts, 0 opens of 104,254 signal
       nets, 258 deck rules
   * - IR drop, VDD / VSS
     - 2.23% / 2.22%
     - 2.17% / 2.16%
   * - power at TT, bench workload
     - 139.0 mW
     - 139.0 mW

Own scripts on F11's final database and netlist, after the sign-off had
started (cores 12 to 14): ``make views`` (every view written and read
back), ``views-check-bad-spef`` (fails on the SPEF without one loaded net,
as it must), ``floorplan-check-final`` (every rule passes; SLVT 11.7% of
100,402 cells), ``scan-shift`` (all 16 chains shift) and
``scan-shift-bad`` (fails on the swapped chain file, as it must),
``power-sources-check`` (the bump points match the grid), ``reset-x`` and
``reset-x-bad`` (passes, and fails on the lost reset, as it must).

Next
----

The sizing stage of ``5f19807`` (``flow/route_slew_size.tcl``) resizes
the drivers of the nets with a pin over 95% of the limit to the same
function and flavour at twice the drive or more, legalises those cells
alone and routes their nets again. A scratch session on F11's
``12_slew_vt.odb`` with ``12_eco_rc.spef``, stopped before legalisation,
found 5 pins over 304 ps on 3 nets, resized ``_14096_`` (BUFx2 to BUFx4,
hold through it at FF 47.8 to 37.0 ps) and
``gen_lane[0].u_lane/_31546_`` (AND2x2 to AND2x4, 110.9 to 100.6 ps), and
then read no pin over 320 ps on the old wires. The third net was not
resized: its driver is not a cell that the stage may resize (a register,
a clock-net cell or a port).

Run F12 (``make slew_size THREADS=10 CPUS=0-9`` on F11's databases, flow
of ``5f19807``, log ``12_slew_size.log``) made the same two resizes,
changed 5 nets, and passed pin access and the first pass of the
changed-net route with no DRT-1231 stop: 21 markers after that pass (14
minutes, 41.3 GB peak). The router's second pass also took the whole
block, and the run was in that pass when this was written, so F12 has
no routed database, final stage or sign-off yet.
