Runs B3 and B4: ECO B's repair stage, its route in processes of its own
=========================================================================

Both runs start from run B1's routed revision
(``build/eco_b/flow/results/12_eco.odb``: the patch of
``eco/b/eco_b.patch`` applied to run F12's final database by
``eco/apply.tcl`` and routed in full with no violation) and its slew
stage (``12_slew_vt.odb``, clk setup -0.3 ps on the ECO route's
extraction). ``make eco-b-layout THREADS=10 CPUS=0-9``, then ``make
eco-b-signoff THREADS=12`` on cores 0 to 11.

The 375 markers of run B2
-------------------------

Run B2's repair stage routed its 42 changed nets in its own OpenROAD
session. The log of its second attempt (the route judged by the router's
report, ``db847cd``) shows the cause:

- the first ``detailed_route`` stopped in its first pass with DRT-1231
  (``gen_lane[1].u_lane/fetch_data[29]$_DFFE_PP_/SE`` without an access
  point) at about 85% of the die, with 375 markers counted;
- the stage freed that cell's five nets and called ``detailed_route``
  again in the same session. That route's first pass began at "10% with
  375 violations", and it ended at 375 after ten passes;
- the route of the 173 nets that the markers named began at 375 too and
  ended at 375;
- the full reroute, after every wire had been removed, again began its
  first pass at "10% with 375 violations".

A route with no wires to check cannot begin with 375 markers of its own,
so the router kept the stopped route's state within the session. Runs F5
and F7 had stopped on DRT-1231 twice in one session each, with 22,606
and 6,447 markers in the second attempt's first passes
(`f5_eco_routes.rst <f5_eco_routes.rst>`_). The router's source was not
read for this; the logs are the evidence.

Run B3: the route in its own processes (``f76eb86``)
----------------------------------------------------

The repair stage (``eco/repair.tcl``) now ends with its legalised
database, the changed nets without wires and with their new guides
(``12_repair_placed.odb``). A stage of its own (``eco/repair_route.tcl``)
routes it, each ``detailed_route`` in a new OpenROAD process that reads
only the database: after a DRT-1231 stop, that cell's nets lose their
wires and the route starts again in a new process; markers left make the
nets that they name route again, and then the whole block.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - repair, first pass
     - as B2: 40 flavour swaps (clk setup -0.3 to +10.7 ps), 3 slew
       buffers beside registers, 14 drivers at twice the drive, 1 resize
       undone by the hold guard (``gen_lane[1].u_lane/_30480_``), 1 hold
       buffer (``gen_lane[1]`` ``u_filter_lo`` ``wd_in[102]``); 4 cells
       added, 42 changed nets; 5 minutes
   * - route, first process
     - DRT-1231 at the same pin after 914 s
   * - route, second process
     - 601, 26, 7, 1, 1 and 0 markers: the first pass began at 0, not at
       375; 0 markers after about 27 minutes
   * - extraction; second pass
     - clk setup +10.7 ps, hold clk +4.5, dma_clk +6.1, hclk +15.2 ps;
       the second pass tried ``_30480_`` again, undid it, counted no
       changed net and skipped its route
   * - final stage
     - clk hold -9.5 ps at FF on ``gen_lane[1].u_lane/u_filter_lo``
       ``wd_in[21]``, behind ``_30480_``

A probe on the databases counted the nets without wires: none in
``12_repair.odb``, two in ``12_repair_second.odb`` and in ``final.odb``
(``gen_lane[1].u_lane/_02621_`` and ``beat_data[21]``, the input and
output of ``_30480_``). The undone resize leaves the cell as it was, but
the incremental global route had taken its nets' wires all the same; the
first pass routed them with the changed nets, and the second pass, which
changed no cell, did not route at all.

B3's sign-off (`b3_signoff.txt <b3_signoff.txt>`_): ``SIGNOFF FAIL``, 24
checks pass; ``routing``, ``lvs`` and ``parasitics`` fail on those two
open nets, ``slack`` on the -9.5 ps hold that the open net gives at FF
(both modes), and ``electrical`` on one capacitance pin:
``lane_res_data[260]``, a 62 um net from lane 1's ``_30839_`` (AOI21x1,
SLVT) at (174, 162) to the result arbiter at (236, 162), at 23.93 fF
against 23.04 at SS (24.04 at FF). The flow's extraction read the same
23.93 fF, but the repair stage picks slew only, and
``report_check_types -max_capacitance -violators`` printed no pin in a
probe, while the same report without ``-violators`` gave this one as
violated. What passed: setup +10.7 ps at SS, ``frozen`` (96 cells added,
3 removed, 118 resized, 11 moved, 67,279 nets rerouted), ``equiv``,
``rtl``, ``gatesim``, ``bench`` (23.56 lookups a microsecond, lane hold
126 cycles), ``coverage``, ``mutants`` (27 of 30, 16 of 20 in control
logic), slew (worst 297.7 ps at SS), the port windows (clk 50.4 ps,
dma_clk 22.8 ps), clock-pin slew 34.0 ps at TT, DRC, IR drop (2.17% and
2.15%) and power (139.0 mW).

Run B4: every unrouted net, and capacitance (``cf6f3bc``)
---------------------------------------------------------

- The repair stage counts every signal net without wires after its
  global route, not only the changed nets, and the route stage routes
  them.
- The worst capacitance pin is read one at a time, until it stands within
  95% of its limit; its driver takes the master of twice the drive with
  the hold guard, or, with none, a buffer (BUFx4, SLVT) beside it that
  drives the long wire. The first try of B4 (``b81d732``) found that
  AOI21 has no x2 in the kit and was stopped in its route.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - repair, first pass
     - as B3, and ``lane_res_data[260]``: AOI21x1 has no stronger master,
       so an SLVT BUFx4 beside it; 5 cells added, 46 nets to route (44
       changed, 2 of the undone resize)
   * - route
     - DRT-1231 at the same pin after 857 s; then 555, 38, 26, 9 and 0
       markers in a new process
   * - second pass
     - no change; worst capacitance 18.99 fF of 23.04; ``_30480_``'s
       INVx2 undone again (hold at FF 22.6 to 1.2 ps), its 2 nets routed
       again (0 markers)
   * - final stage
     - setup clk +10.7, dma_clk +248.6, hclk +588.6 ps; hold clk +4.5,
       dma_clk +5.8, hclk +15.2 ps; 100,498 standard cells

B4's sign-off (`b4_signoff.txt <b4_signoff.txt>`_): ``SIGNOFF FAIL``, 28
checks pass and ``electrical`` fails on one pin: ``_30480_/Y`` (INVx1,
RVT) at 324.6 ps of slew at SS against 320, in both modes, into
``wd_in[21]`` of lane 1's two filter macros. Both repair passes had
undone its INVx2 on hold. Everything else passes: setup +10.7 ps at SS
(+203.2 at TT, +290.9 at FF), hold +23.5 / +15.4 / +4.5 ps at SS / TT /
FF in both modes, capacitance 18.99 fF at worst, ``frozen`` (97 cells
added, 3 removed, 118 resized, 11 moved, 67,280 nets rerouted), routing,
DRC, LVS and parasitics, IR drop 2.17% and 2.15%, power 139.0 mW, port
windows clk 50.6 ps and dma_clk 22.8 ps, clock-pin slew 34.0 ps,
``mutants`` 27 of 30 (16 of 20 in control logic), ``equiv``, ``rtl``,
``gatesim``, ``bench`` and ``coverage``.

Run B5: a buffer where a resize cannot serve (``5a98ff7``)
----------------------------------------------------------

A slew or capacitance driver that has no stronger master, or whose resize
the hold guard undid, now gets an SLVT BUFx4 beside it that drives the
long wire, where the worst path through the driver keeps 40 ps of setup
at SS. The buffer adds delay on the hold path that the INVx2 shortened.
B5's first pass buffered ``beat_data[21]`` beside ``_30480_`` (setup
780.8 ps) and ``lane_res_data[260]`` beside ``_30839_`` (453.4 ps).

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - repair, first pass
     - 40 flavour swaps; 4 slew buffers (3 beside registers, 1 beside
       ``_30480_``, setup 780.8 ps), 14 drivers at twice the drive, 1
       capacitance buffer beside ``_30839_``, 1 hold buffer; 6 cells
       added, 47 nets to route; 250 s
   * - route
     - DRT-1231 at the same pin after 885 s; then 547, 36, 20 and 0
       markers in a new process
   * - second pass
     - hold at FF 2.2 ps on ``u_filter_lo`` ``wd_in[21]`` (the buffer
       beside the inverter made its path faster): 1 hold buffer; 2 nets
       routed (48, 3, 1 and 0 markers)
   * - final stage
     - setup clk +10.7, dma_clk +248.6, hclk +588.6 ps; hold clk +4.5,
       dma_clk +5.8, hclk +15.2 ps

B5's sign-off (`b5_signoff.txt <b5_signoff.txt>`_, ``make eco-b-signoff
THREADS=10`` on cores 0 to 9): ``SIGNOFF PASS sst_lookup_eco_b: 29
passed`` (antenna, rebuilt, levels, faults and record not applicable),
2,115 s to its last check.

.. list-table::
   :header-rows: 1

   * - check
     - run B5
   * - ``frozen`` (logic, pins, outline, clock tree kept)
     - 99 cells added (goal 300), 3 removed, 118 resized, 11 moved (goal
       1,500), 67,282 nets rerouted
   * - setup, func, SS / TT / FF
     - +10.7 / +203.2 / +290.9 ps
   * - hold, SS / TT / FF, both modes
     - +23.5 / +15.4 / +4.5 ps
   * - slew, worst at SS / TT / FF (limit 320 ps)
     - 297.7 / 274.5 / 285.5 ps, no pin over
   * - capacitance, worst (limit 23.04 fF)
     - 18.99 fF
   * - port registers from the mean at SS
     - ``clk`` 50.6 ps (limit 58.8), ``dma_clk`` 22.8 ps (limit 50),
       ``hclk`` 4.7 ps
   * - clock-pin slew at TT
     - 34.0 ps (limit 60)
   * - routing, DRC, LVS, parasitics
     - pass
   * - IR drop; power at TT
     - 2.17% / 2.15%; 139.0 mW
   * - ``mutants``
     - 26 of 30 (86.7%), 16 of 20 in control logic (B4's draw: 27 of 30)
   * - ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage``
     - pass; bench 23.56 lookups a microsecond, lane hold 126 cycles

Own scripts on B5's final database: ``make eco-b-scan-shift`` (16
chains, 14,607 flops, two seeds, no mismatch) and ``make views-eco-b``
pass. The picture is `b5_layout.png <b5_layout.png>`_. The first try of
the scan shift stopped at once, because it was started beside the
sign-off's make and both wrote the same stamp file; it passed when run
alone. The stamps' contents were unchanged.

What stays open
---------------

- The first route process stops on DRT-1231 at the same scan enable pin
  in every run (B3 to B5); why that pin loses its access point was not
  looked into.
- The hold buffer of the second pass stands at the macro's origin, not at
  its pin (the stage's ``buffer_at`` takes the instance's location).
