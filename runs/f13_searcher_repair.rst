Run F13: the base laid out again after the searcher repair
==========================================================

``775bc51`` changes the block searcher and ``key_compare``, so the base's
synthesis and every stage after it run again. Run F13 is ``make gds
THREADS=10 CPUS=0-9`` from ``775bc51`` with an empty build folder under
``/var/cache`` (the machine was new, so no earlier database was at hand).
The commits after it change the bench, the documents, the ECO patches and
the ECO flow, none of which a base stage reads, so the run stands for
every later commit up to this record's.

The repair
----------

A restart test reads three words of the entry and compares in the cycle
the third one arrives. A key byte that lies in the third word goes to the
compare straight from it. Before the repair this covered key bytes 14 and
15 only, so an entry at byte 13 to 15 with a two-byte value length, which
puts up to three key bytes there, loaded the whole key again from the third
word and compared a cycle later. The worst format then held a lane for 131
cycles, against the 128 of the specification, and ECO A's prefix lookups
for 135. Now:

- in a step at byte 14 or 15 the arriving value-length byte chooses
  whether the key starts at entry byte 3 or 4 as the key is loaded (a
  restart entry is never shifted, so only that two-way select waits for
  it);
- ``key_compare``'s late path takes bytes 13 to 15 from the third word,
  selected by the registered header.

The bench's review run holds the two-byte formats at 126 cycles and three
such partitions give 20.37 lookups a microsecond; before the repair it
failed with 131 and 19.60.

Stages
------

Synthesis gave 80,104 standard cells (73,981 logic cells, 14,595 flops,
51 clock gates), 10,444.4 um2, against 73,448 logic cells and 14,598 flops
at the RTL of RL1. The later stages, with clk setup and hold at the
flow's own reading (SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - clk setup WNS (ps)
     - clk hold WNS (ps)
     - notes
   * - floorplan to timing repair
     - 505
     - +50.1 (ideal clocks)
     -
     - 87,514 standard cells
   * - clock tree
     - 631
     - +34.3
     - +3.2
     - 4,214 hold buffers (RL1: 4,492)
   * - first global route pass
     - 1,966
     - -75.2 on the route, +40.6 after repair
     - -6.8, 16 endpoints
     - 568 slew buffers on 305 nets
   * - second pass
     - 1,231
     - +50.4 after repair
     - -6.9, 22 endpoints
     -
   * - third global route
     - 628
     - +27.3
     - -22.6, 198 endpoints
     - overflow 2 (F11: 18)
   * - detailed route
     - 4,118
     -
     -
     - 9 passes: 33,361 markers after the first, 16 after the last; peak
       39.1 GB
   * - threshold-voltage stage
     - 260 (with extraction 97)
     - +11.7
     - -15.8, 138 endpoints
     - 165 setup swaps, SLVT 12.4%
   * - ECO stage
     - 6,142
     - +11.7 (extracted, before its reroute)
     - +15.0 after repair (estimate)
     - 2,858 hold buffers, 181 slew buffers on 97 of 233 nets; full
       reroute of 5,919 changed nets' block: 37,627 markers after the
       first pass, 0 after the 17th
   * - slew stage
     - 328 (with extraction 98)
     - +5.6
     - -1.3, 1 endpoint
     - 109 pins over 288 ps on 44 nets, 45 swaps to SLVT; 36 pins over
       320 ps left on 4 nets
   * - sizing stage
     - 2,731
     - +5.6
     - -1.3, 1 endpoint
     - 2 drivers resized, 2 loads split to a BUFx12f; 4 pins over 320 ps
       left on 1 net by the flow's estimate; route of the 8 changed nets:
       50 markers, then 0
   * - final stage and GDS
     - 344 and about 120
     - +5.6
     - -1.3, 1 endpoint
     - 101,292 standard cells, SLVT 12.1%; hold buffers 7,072 in all

``dma_clk`` keeps +250.1 ps of setup and +11.6 ps of hold, ``hclk``
+596.4 and +15.5 ps (final stage, extracted).

Two misses by the flow's own reading
------------------------------------

- Hold at FF, -1.3 ps, on one scan input::

    Startpoint: gen_lane[1].u_lane/u_value_reader.value_q[411]$_DFFE_PP_
    Endpoint: u_result_arbiter.skid_data_q[71]$_DFF_P_ (SI)
      clock network delay 239.2 (launch) and 321.2 (capture)
      three hold buffers on the path, data arrival 323.7, required 325.1

  The capture register sits 82 ps later on the tree than the lane's
  register. The ECO stage's hold repair left it at +15.0 ps on its
  estimate, and the extraction of the full reroute took 16 ps from it.
- Slew: the sizing stage's estimate leaves 4 pins over 320 ps on one net
  after the load split. RL1's estimate left none and sign-off read 316.1 ps
  at worst.

Both come after the last stage that repairs hold or slew on extracted
wires. The revisions have such a stage (``eco/repair.tcl`` and its route),
the base does not yet. Sign-off judged both the same way. Its run was still going when this record
was committed, and had printed (`f13_signoff_partial.txt
<f13_signoff_partial.txt>`_)::

    FAIL  electrical   11 of 13 items passed
      slew/func/SS and slew/shift/SS: 4 pins over; worst
      u_dispatcher.entry[459]$_DFF_P_/SI 0.3383 ns, gen_lane[2].u_lane/_33816_/B 0.3245 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
      hold/func/FF and hold/shift/FF: -0.001339 ns, value_q[411] to
      u_result_arbiter.skid_data_q[71]$_DFF_P_/SI, 1 of 33,348 endpoints

Setup at every corner, lock, size, placement, structure, design,
crossings, grid, equiv, bench, LVS, coverage, power, parasitics and
corners passed. DRC, routing, IR drop, clocks and the rest had not printed.

Clock wires for the revisions
-----------------------------

The ECO flow now re-encodes every clock net's wire with FIXED paths before
a revision's routes and as ROUTED after them (``eco/clock_wires.tcl``). A
probe ran the two steps without a route on F13's ``12_routed.odb``: the
5,437 nets that the trace from the clock pins found are exactly the nets
of signal type CLOCK, and every wire came back identical opcode for
opcode (14 s to fix, 9 s to free). No revision has been routed with it
yet.

Not done in this run
--------------------

The base's sign-off was partial at this record's commit (above). Its views and own
scripts, and both revisions' patches, layouts and sign-offs, wait for it.
Each revision's synthesis at this commit is done (``make eco-a-synth
eco-b-synth``) and waits for the base's final database. Picture:
`f13_layout.png <f13_layout.png>`_.
