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
     - about 300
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
   * - ECO stage and after
     - STAGES_PLACEHOLDER
     -
     -
     -

The ECO stage mends hold on the extracted wires and routes the block again
in full, as in RL1. The run was still in it when this record was written.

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

The base's sign-off, views and own scripts, and both revisions' patches,
layouts and sign-offs, wait for the end of this layout.
