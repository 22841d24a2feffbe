Run A6: ECO A through the mend stage
====================================

``make eco-a-layout THREADS=10 CPUS=0-9`` at ``0cd2080`` on run A5's
build folder (`a5_eco_a_layout.rst <a5_eco_a_layout.rst>`_). The stages up
to the first repair pass's route and its extraction were up to date by
their hash stamps, so the run began at the mend stage that ``0cd2080``
adds, and the later stages followed from it.

Mend stage
----------

``eco/mend.tcl`` on the repair route's database and extraction (283 s):

- The nets that ``scan_en``, ``scan_mode`` and the tie cells set, through
  cells whose inputs are all such nets: 379. One had pins over the slew
  pick (304 ps at SS), ``gen_lane[2].u_lane/net7078``: 77 loads, the test
  enables of lane 2's clock gates. Split by location into four parts of
  at most 40 loads within 70 um, it took three BUFx6f buffers at the
  centres of the three parts farthest from its driver (9, 19 and 39
  loads); 11 loads stayed on the driver. A first form, with parts of 24
  loads within 40 um, gave 11 parts and stopped at its cap of buffers;
  its first try also lost the pins' names in a Tcl list and inserted no
  buffer.
- The overlap check (``eco/clock_conflicts.tcl``) found the four clock
  nets of A5's four shorts, each over the M2 shapes of a new flop, and
  freed their wires. On A5's final database it gives the same four nets,
  and on F14's final database none.
- ``eco/a/mend_free.txt`` names ``clknet_0_clk`` and ``net5893``, the two
  nets of A5's corner spacing on M4, whose wires went too. A check of
  wire-to-wire spacing against the held clock wires was tried in Tcl and
  dropped: by box distances it marked 490 clock nets on F14's clean
  database, and not this pair on A5's.

3 cells added, 10 nets to route. The route (2,253 s, peak 38.4 GB) took
the 5 clock nets with the signal nets, holding the other 5,432, and ended
with 0 markers after 3 passes (166, 1, 0).

Second passes and final stage
-----------------------------

- Extraction (77 s); the second repair pass (358 s): clk setup +12.6 ps
  at SS, hold +4.4 ps at FF, no pin over the slew pick, nothing to mend.
- Extraction (92 s); the second mend pass (333 s): no pin over the slew
  pick, no clock wire over a cell, nothing to route.
- Final stage (306 s): clk setup +12.6 ps at SS, hold +4.4 ps at FF,
  ``dma_clk`` +247.3 and +8.6 ps, ``hclk`` +596.1 and +15.6 ps; 101,541
  standard cells, SLVT 12.1%. The patch, the first repair pass and the
  mend stage log 277, 17 and 3 added cells.

.. image:: a6_layout.png

The final database, drawn by ``flow/layout_boxes.tcl`` and
``flow/layout_image.py`` as ``make layout-image-final`` draws the base's
(lane 0 orange, lane 1 green, lane 2 purple, shared units blue,
through-bus stages black, macros grey).

Sign-off
--------

``make eco-a-signoff THREADS=12`` at ``0cd2080``: ``SIGNOFF PASS``, 29
checks (`a6_signoff.txt <a6_signoff.txt>`_, the ``sst_lookup_eco_a`` rows
of ``signoff.csv``), in 3,122 s.

- Setup +12.6 ps at SS, +207.1 at TT, +291.3 at FF; hold +27.9, +15.8 and
  +4.4 ps at SS, TT and FF, the same in both modes.
- No slew or capacitance pin over its limit: worst slew 298.6 ps at SS,
  284.7 at TT, 293.4 at FF; capacitance 19.86 fF worst (limit 23.04).
- Port-register windows at SS: ``clk`` 40.7 ps, ``dma_clk`` 39.8 ps,
  ``hclk`` 4.4 ps; clock-pin slew 37.6 ps at TT.
- ``frozen`` with ports, pins, outline, clock tree and logic kept:
  sign-off counts 300 cells added (the limit; the patch, the first repair
  pass and the mend stage log 277, 17 and 3), 54 removed, 109 resized, 1 moved, and 81,640 nets with wires other
  than the base's. The clock tree's cells and sinks differ only where the
  13 new flops hang.
- Routing (0 violations, 0 opens of 105,391 signal nets), LVS (0 shorts),
  DRC (258 rules on 173 windows), equivalence, the RTL comparison,
  gate-level simulation, crossings, IR drop (2.17% VDD, 2.33% VSS), power
  (138.9 mW at TT), the bench (23.56 lookups a microsecond, full lookups
  126 cycles, prefix lookups 129), coverage (100% of lines and branches)
  and mutants (28 of 30, 16 of 20 in control logic).

Own scripts on this database: the scan shift through all 16 chains
(14,608 flops, two seeds, 0 mismatches, ``make eco-a-scan-shift``) and
the views with their read-back (``make views-eco-a``) pass. The
four-state reset check reads the revision's RTL, which this run did not
change; it passed in run A5.

What is left: the revision's added cells stand at the limit by sign-off's
count, so a further repair on this base has no cell to spend; and the
route holds the clock wires as FIXED paths and marks no rule that they
break against a wire routed beside them, so such a case shows only at
sign-off and is named in ``eco/a/mend_free.txt``.

After ``0b6e827`` (the mend stage's buffer halfway along a net that is
slow in its wire), ``make eco-a-layout THREADS=10 CPUS=0-9`` on this build
folder ran both mend stages again (182 and 184 s): they logged the same
lines and wrote the same databases byte for byte, so no later stage ran
again and this run's final database stands for that flow.
