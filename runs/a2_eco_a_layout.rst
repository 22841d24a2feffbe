Run A2: ECO A on the signed-off base, second layout
===================================================

``make eco-a-layout THREADS=10 CPUS=0-9`` with ``eco/apply.tcl`` of
``163edf8`` on run F12's final database, after run A1
(`a1_eco_a_layout.rst <a1_eco_a_layout.rst>`_). The ECO stage now
global-routes the patched block from scratch and reads clk setup on that
route before detailed routing, and a lane's gate copies are matched as
strings.

The patch
---------

As in A1: 253 cells added (13 flops), 73 cells and nets removed, 3 repair
cells, no base cell moved or resized, largest move of a new cell 11.6 um,
550 changed nets. With the gate copies matched, the lanes' new
``cur_cmd[208]`` and ``next_cmd[208]`` joined the nearest copy of their
gate, and their scan followers differ from A1's (``ECO chain_follower``
in ``12_eco.log``; the ten names outside the ingress are the except list
of ``signoff/sst_lookup_eco_a.toml``).

Global route and routing
------------------------

The fresh global route still reports congestion (GRT-0115), but its
parasitics gave timing as the base's third global route did (F11:
+33.2 ps):

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS, global route
     - setup WNS, extracted
     - hold WNS at FF, global route
     - hold WNS at FF, extracted
   * - ``clk``
     - +31.0 ps
     - -8.8 ps, 5 endpoints, TNS -19.5 ps
     - +6.7 ps
     - +5.0 ps
   * - ``dma_clk``
     - +196.0 ps
     - +251.3 ps
     - +3.6 ps
     - -2.7 ps, 1 endpoint
   * - ``hclk``
     - +599.5 ps
     - +588.7 ps
     - +15.2 ps
     - +15.1 ps

Detailed routing of every net took 13 passes and 63 minutes (peak 41.5
GB) to 0 violations: 33,982, 6,337, 4,884, 536, 216, 106, 94, 35, 20, 12,
3, 3, 0. A1 took 17 passes and 96 minutes from the incremental route's
guides.

Slew and sizing stages
----------------------

The slew stage read 179 pins over 288 ps on 92 nets at SS on the extracted
wires (A1: 92 on 32), swapped 97 drivers to SLVT (SLVT 11.7% to 11.8%)
and left 26 pins over 320 ps on 16 nets. The sizing stage resized 15
drivers (none undone by the hold guard), which changed 35 nets; its
changed-net route read 314, 6, 1 and 0 markers after its four passes (24
minutes). The final stage read the same timing as after the route, 100,585
standard cells and SLVT 11.8%, and the compare-and-advance loop at +266.2
ps of setup at SS (the base: +283.3 ps; review R13 keeps 40 ps). The
picture is `a2_layout.png <a2_layout.png>`_.

Sign-off
--------

``make eco-a-signoff`` (``signoff run signoff/sst_lookup_eco_a.toml -j 12
--record`` on cores 0 to 11), 2,042 s to its last check, excerpt in
`a2_signoff.txt <a2_signoff.txt>`_, figures in ``signoff.csv``. Verdict
``SIGNOFF FAIL``: 26 checks pass, and slack, electrical and mutants fail.

.. list-table::
   :header-rows: 1

   * - check
     - run A2 (ECO A)
     - run F12 (base)
   * - ``frozen``
     - passes, ``logic`` kept: 256 cells added (goal 300), 73 removed,
       98 resized, 14 moved (goal 1,500), 67,732 nets rerouted
     - not applicable
   * - ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage``
     - pass; bench 23.56 lookups a microsecond, lane hold 126 cycles,
       prefix hold 129
     - pass
   * - setup, func, SS / TT / FF
     - -8.8 ps on 5 endpoints (``gen_lane[0].u_lane/u_data_ram1`` read
       data to ``u_data_ram0`` address, a path of the base) / +200.8 /
       +288.6 ps
     - +14.7 / +185.6 / +274.7 ps
   * - hold, SS / TT / FF, both modes
     - +28.0 / +7.5 / -2.7 ps (``u_dma_pipe.stage2_q[177]`` to
       ``stage2_q[218]/SI``, a scan path of the base)
     - +29.2 / +19.6 / +5.8 ps
   * - slew at SS / TT / FF
     - 10 / 0 / 0 pins over 320 ps (worst ``_15465_/A`` 377.8 ps,
       ``u_result_arbiter.res_tdata[173]/QN`` 361.7 ps)
     - 0 / 0 / 0
   * - port registers from the mean, SS
     - ``clk`` 48.4 ps (limit 58.8), ``dma_clk`` 32.9 ps (limit 50),
       ``hclk`` 5.7 ps
     - 42.2, 27.2, 5.4 ps
   * - clock-pin slew at TT
     - 33.3 ps
     - 33.7 ps
   * - routing, DRC, LVS
     - pass: 0 violations, 0 shorts, 0 opens of 104,437 signal nets
     - pass
   * - IR drop, VDD / VSS; power
     - 2.17% / 2.16%; 139.0 mW
     - 2.17% / 2.16%; 139.0 mW
   * - ``mutants``
     - fails on the configuration: its ``[[mutants.keep]]`` entry for
       ``sync_cell``, a module with no instance in the design
     - pass

The ``sync_cell`` entry was removed from both revisions'
configurations after this run, and ``signoff run
signoff/sst_lookup_eco_a.toml --only mutants -j 12`` (its own ``--out``)
then passed: 26 of 30 mutants caught (3 more proved equivalent), 86.7%
against 85%, and 17 of 20 in control logic, 85% against 70%, with the
draw on the units that the patch changes. Own scripts on A2's final database:
``make eco-a-scan-shift`` shifted all 16 chains (14,611 flops, the 13 new
ones among them) with no mismatch, and ``make views-eco-a`` wrote every
view and read it back.

What the revision flow lacks
----------------------------

Routing every net again moves the base's nets too, and the revision's
flow after the patch has only the slew and sizing stages. The base's own
flow repairs setup by flavour swaps (``make eco_vt``) and hold, slew and
setup on the extracted wires (``make eco``) before its last route; the
revision has no such repair, and A2 leaves clk setup 8.8 ps,
``dma_clk`` hold 2.7 ps and 10 slew pins at SS short after its route. A repair stage on the
revision's extracted wires (setup by flavour swaps, which move no cell,
and hold by delay cells whose few nets are routed again as in the sizing
stage) is the next change.
