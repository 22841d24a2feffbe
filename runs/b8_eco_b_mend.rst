Run B8: ECO B through the mend stage's wire rule
================================================

``make eco-b-layout THREADS=10 CPUS=0-9`` at ``0b6e827`` on run B7's
build folder (`b7_eco_b_layout.rst <b7_eco_b_layout.rst>`_). The stages up
to the first repair pass's route and its extraction were up to date by
their hash stamps, so the run began at the mend stage, whose script
``0b6e827`` changes, and the later stages followed from it.

Mend stage
----------

``eco/mend.tcl`` on the first repair route's database and extraction
(208 s):

- 375 nets set by the static ports, none over the slew pick (304 ps at
  SS).
- One other net over the pick, ``lane_res_keep[4]``: its driver's pin
  (``gen_lane[0].u_lane/_29585_``, OR2x4, SLVT) read 126.2 ps, under half
  the pick, so the stage took the wire as the cause. One BUFx6f went
  halfway between the driver and the load, at (153.2, 166.9) um, and
  legalisation moved it 0.3 um; the worst path through the driver keeps
  517.3 ps of setup at SS.
- No held clock wire over a cell; ``eco/b/mend_free.txt`` names no net.

1 cell added, 2 nets to route. The route (1,663 s, peak 38.1 GB) ended
with 0 markers after 2 passes (12, 0).

Second passes and final stage
-----------------------------

- Extraction (64 s); the second repair pass (272 s): no pin over the slew
  pick, no setup swap (clk +14.1 ps at SS), one hold buffer at
  ``u_result_arbiter.skid_data_q[31]`` (+4.0 to +4.3 ps at FF), 2 nets
  routed to 0 markers in one pass (875 s).
- Extraction (61 s); the second mend pass (203 s): no pin over the slew
  pick, no clock wire over a cell, nothing to route.
- Final stage (211 s): clk setup +14.1 ps at SS, hold +4.3 ps at FF,
  ``dma_clk`` +256.1 and +13.0 ps, ``hclk`` +588.8 and +15.1 ps; 101,451
  standard cells, SLVT 12.2%. The patch, the first repair pass, the mend
  stage and the second repair pass log 141, 10, 1 and 1 added cells.

.. image:: b8_layout.png

The final database, drawn by ``flow/layout_boxes.tcl`` and
``flow/layout_image.py`` as ``make layout-image-final`` draws the base's
(lane 0 orange, lane 1 green, lane 2 purple, shared units blue,
through-bus stages black, macros grey).

Sign-off
--------

``make eco-b-signoff THREADS=12`` at ``0b6e827``: ``SIGNOFF PASS``, 29
checks, in 1,980 s. Its coverage read 99.85% of lines and 99.83% of
branches: ECO B's bench reached no scan stop with ``NOT_FOUND``.
``bfe8f50`` adds a case for it to ECO B's ``test=corrupt``, and the same
command on the same database at ``bfe8f50`` gives ``SIGNOFF PASS``, 29
checks (`b8_signoff.txt <b8_signoff.txt>`_, the ``sst_lookup_eco_b`` rows
of ``signoff.csv``), in 1,879 s, with 100% of lines and branches; the
figures below come from it and match the first where both have them. The
revision's synthesis stamp hashes ``eco/b/eco_b.patch``, so that command
ran the synthesis again first; it wrote the same netlist, the patch stage's
stamp stayed as it was, and no layout stage ran.

- Setup +14.1 ps at SS, +203.4 at TT, +289.3 at FF; hold +29.0, +21.6 and
  +4.3 ps at SS, TT and FF, the same in both modes.
- No slew or capacitance pin over its limit: worst slew 301.8 ps at SS
  (a scan input in lane 0), 258.0 at TT, 262.4 at FF; ``_14158_/B1``, at
  350.8 ps in run B7, is no longer the worst; capacitance 20.67 fF worst
  (limit 23.04).
- Port-register windows at SS: ``clk`` 40.7 ps, ``dma_clk`` 33.9 ps,
  ``hclk`` 4.8 ps; clock-pin slew 37.6 ps at TT.
- ``frozen`` with ports, pins, outline, clock tree and logic kept:
  sign-off counts 157 cells added (limit 300; the stages log 141, 10, 1
  and 1), 3 removed, 108 resized, 3 moved, and 79,559 nets with wires
  other than the base's.
- Routing (0 violations, 0 opens of 105,299 signal nets), LVS (0 shorts),
  DRC (258 rules, 0 violations), equivalence (14,604 registers),
  the RTL comparison, gate-level simulation, crossings, IR drop (2.17%
  VDD, 2.29% VSS), power (139.0 mW at TT), the bench (23.56 lookups a
  microsecond, lane hold 126 cycles at most), coverage (100% of lines
  and branches) and mutants (29 of 30, 16 of 20 in control logic;
  survivors 28, 96, 99, 109 and 111).

Own scripts on this database, run beside the first sign-off with ``make -k
views-eco-b eco-b-scan-shift eco-b-reset-x THREADS=3 CPUS=12-14``: the
views with their read-back and the scan shift through all 16 chains
(14,604 flops, two seeds, 0 mismatches) pass, and the four-state reset
check passes on the revision's RTL (2,512 samples). The ``eco-b-reset-x``
target made the revision's source copy again while the sign-off ran; the
copy has the same content, and every check passed.

Clock wires: the ECO stage held 5,429 of the 5,437 clock nets and routed
the 8 that gained a new flop with the signal nets; the repair and mend
passes held all 5,437 and freed none. The port-register windows still
differ from the base's (``clk`` 40.7 ps and ``dma_clk`` 33.9 ps against
38.6 and 40.8), with no new flop on ``dma_clk`` and no ``dma_clk`` wire
routed again. A probe (Python over the two final DEFs and SPEFs, not a
make target) found the routes of all 5,437 clock nets equal to the base's
but those 8 (five ``clk`` leaves and three searcher key clocks), and the
total capacitance of the ``dma_clk`` nets changed with the same wires:
``clknet_3_2_0_dma_clk`` 16.4 to 20.3 fF, ``clknet_3_3_0_dma_clk`` 27.2 to
22.6 fF, ``clknet_1_0_0_dma_clk`` 29.9 to 26.0 fF. That is the coupling to
the signal wires that the ECO stage's full reroute laid beside the kept
clock wires.
