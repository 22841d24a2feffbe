Verification
============

The testbench ``sst_lookup_tb`` checks ``sst_lookup`` at its ports against a
reference model. It was written from :doc:`spec` and :doc:`interface` alone.
Verilator builds it, and each run below is one plusargs entry of
``design.json``, started from the project root with ``+period_ns`` added
last. A run passes when it prints ``BENCH PASS`` as its last line.

Reference model
---------------

``tb/sst_model_pkg.sv`` builds table images from parameters and answers
commands as the specification says. It holds the shared separator slots,
the loaded bits and the core's copy of the table descriptors, and works
from the bytes of the blocks, not from a list of keys:

* the top-level search takes the first separator at or above the key,
  compared with the separator's own length;
* the filter hash is zlib's CRC-32 over the zero-padded key and its
  length, and the bench checks the six test vectors of the specification at
  the start of every run;
* the block search walks the restart index from its top bit, then scans
  the interval, rebuilding each key from the one before. It checks only
  what it reads: the trailer, the restart offsets it uses, and each entry
  it parses, with the handle size of an index entry. It decodes the value
  length as a varint of one or two bytes, places the key after a 3- or
  4-byte header, and takes a varint of three bytes or more as corrupt. A
  shared length beyond the previous key takes zero bytes;
* a block that upstream flags, or whose ``blk_tlast`` is early or late,
  gives ``BLOCK_ERROR`` to the command that needed it.

The builders cover random tables (keys of 1 to 16 bytes drawn from a few
common bytes so that prefixes are shared, values of 0 to 64 bytes, one
restart interval of 1 to 16 a block, separators with trailing zero bytes),
keys that differ from one base in a single byte at every position, the
densest index partitions, data blocks of minimum entries with 16 entries a
restart, and blocks whose entries start at a chosen byte of a 16-byte word.
Every entry can write its value length in a chosen number of bytes, so the
builders also write two-byte varints of short values (``80 00`` for an
empty one) and padded three-byte varints. Long values take lengths around
the varint and beat boundaries (65, 96, 97, 127 to 129, 200, 255, 256) or
of 500, 1,000 and 2,000 bytes, and pairs with long values are cut into
blocks that fit 4 KB. Every run but ``test=long_values`` keeps one-byte
lengths and values of up to 64 bytes in its legal blocks.

Each command's expected result is computed when the command is accepted,
in command order. This is exact because a LOAD_INDEX waits for every
earlier command and holds the later ones. Where the specification allows
two outcomes, the model gives both.

Bench
-----

The bench drives the design from the falling edge of each clock and samples
its outputs there. Verilator resumes bench processes before or after the
design's flops at a rising edge depending on the build, so work at the
falling edge is the only race-free choice, in RTL and in netlists alike.

* The command driver issues unique tags, puts random bytes past the key
  length, and computes the expected result when a command is accepted.
* The result monitor checks every beat: tag, status, the 16-bit value
  length of header bytes 3 and 5, lane
  byte (``0xff`` and a hold of zero for results that no lane produced),
  reserved bytes, ``res_tkeep``, value bytes and zero padding,
  ``res_tlast``, and that a beat that has not moved stays unchanged. Every
  command must get exactly one result, and a command waiting for more than
  60 us stops the run (twice the stall while the fetch port is held in
  ``test=backpressure``).
* The upstream model checks each fetch request against the table image
  (block kind, offset, size from the handle, entries from the descriptor,
  destination range, sequence stepped by one per destination, no id
  outstanding twice), then answers in random order with random gaps. It
  can flag a block, end it early or late, and send blocks that nobody asked
  for. While ``rst_n`` is low it drops every request, and it asserts that
  no block from before a core reset is sent after it.
* The AHB-Lite master runs pipelined transfers, counts wait states, checks
  ``ahb_hresp`` and that ``ahb_hreadyout`` is high in reset, and starts a
  transfer in the first cycle after ``hresetn`` rises when asked to.
* The through-bus checker compares ``dma_out`` with ``dma_in`` three
  ``dma_clk`` cycles earlier, with random data, in every run.
* ``LOOKUPS``, ``FOUND`` and ``STICKY`` are read back after the traffic of
  each phase and compared with the results received since the last core
  reset. ``STICKY`` is then cleared.

Every run starts with both resets at their minimum lengths (40 ns of
``rst_n``, 4 ``hclk`` cycles of ``hresetn``) and runs the clocks at 1.176 ns,
1.0 ns and 2.5 ns. ``+seed`` seeds the stimulus, and ``+trace`` prints each
fetch, block and result. The runs also pass from random register values and
with other simulator seeds, as the gate-level and mutant checks start them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Review cases
   * - ``test=workload``
     - Three worst-format partitions resident in three lanes. Each has an
       index partition of 289 entries and two data blocks of 16 entries a
       restart. The first block, behind the first separator so that the
       index search also tests restart 0, has 40 restarts of minimum
       entries, except interval 31, whose entries have 16-byte keys at byte
       14 or 15 of a word and end in a 64-byte value: the budget's worst
       case. The second has 59 restarts of minimum entries and one 64-byte
       value. 900 lookups of the last key of an interval, a third of those
       in the first block at interval 31, in rounds of three that visit the
       partitions in random order, with ``res_tready`` high. Checks that no
       lookup holds a lane for more than 128 cycles, that no block is
       fetched, and that a partition always runs in one lane. Prints
       ``FIGURE lookup_mps`` (results 31 to 900 over their core cycles, at
       1.176 ns) and ``FIGURE lane_hold_max``.
     - R2, R11
   * - ``test=random``
     - Five random tables: two with the same file offsets, one whose slots
       wrap past 511, and one of keys that differ in a single byte. 480
       mixed commands (keys present, near misses with one bit changed
       anywhere or a byte added or dropped, random keys, keys above every
       separator, unloaded tables, bad commands, reloads), then the first
       and last key and the separator of every partition. More partitions
       than lanes, so lanes evict. Blocks that nobody asked for are sent in
       between.
     -
   * - ``test=corrupt``
     - Data blocks with no restarts, a size other than the trailer gives, a
       restart offset at the end of entries, an entry past the end, key
       lengths of 0 and 17, a value-length varint ``82 13`` (2,434 bytes,
       past the end of entries), an unshared length of 200, a restart entry
       with a shared length. A legal 64-byte value, a value length of 65
       that takes the bytes of the entries behind it, and a shared length
       beyond the previous key, which must be found.
       Index partitions with a shared length, a 6-byte value, no restarts,
       an offset past the end, and handles whose size field is 4096 or
       65535. Filter, index and data blocks flagged by ``blk_tuser`` or with
       ``blk_tlast`` early or late. ``STICKY`` after each group, and two
       corrupt aborts 0 to 3 cycles apart in two lanes. Last, legal data
       blocks of exactly 4,096 bytes, one a partition, looked up together
       so that every lane fills one, then at every restart key while
       resident.
     - R5, R9, S5
   * - ``test=backpressure``
     - 300 mixed commands with ``res_tready`` and ``fetch_ready`` changing
       between 0 and 100 percent, long result stalls, and gaps in the block
       stream and the commands. Every beat is checked as above. Then a
       lookup that must fetch behind a fetch port stalled for more than
       65,535 cycles, whose header must report a hold of 65,535. Last, the
       fetch port's round robin, in two rounds: lane 2 is made the least
       recently used, so three misses claim lanes 2, 0 and 1, and with
       ``fetch_ready`` held low for 300 or 301 cycles after lane 2's request
       reaches the port, their filter requests must move in the order lane
       2, lane 0, lane 1.
     - R4
   * - ``test=index``
     - Five loads back to back. A load followed at once by lookups in its
       own table (new separators and values) and in another. A load behind
       lookups that still fetch (they see the old index, later lookups the
       new one). Flagged, early and late top-level blocks: ``BLOCK_ERROR``,
       ``INDEX_ERROR``, then ``NOT_LOADED``. Separators ``ab`` and ``b``
       with the key ``ab 00``. 300 separators, of which only ten have
       blocks behind them, so near misses keep their partition's two-byte
       prefix. A single separator, slots that wrap, an empty table, and bad
       commands. Partitions of 1 to 40 index entries whose separator lies
       above the last separator of the index partition, with all-ones
       filters. Keys between the two must give ``NOT_FOUND`` from a lane,
       after an index search that runs past its last entry. Single claims
       after a reload, until lane 0 has run the latest. After the next
       reload that partition must claim the least recently used lane and
       fetch again. Three
       partitions whose index entries name blocks that upstream does not
       hold, one a lane, looked up with keys that their filters reject:
       ``NOT_FOUND`` with no data block fetched.
     - R3, S3, S6
   * - ``test=ahb``
     - Reset values, unmapped addresses, back-to-back reads without wait
       states, descriptor fields, a descriptor write behind a pending
       transfer (wait states), a read right after a write, transfers that
       write nothing (other sizes, another slave, idle, read-only
       registers), two writes to one descriptor read back through a lookup,
       ``STICKY`` write-one-to-clear, and a write and a read in the first
       cycle after ``hresetn``.
     - R4, R5, R7
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-traffic three times with fetches in flight.
       The first command waits for ``cmd_ready`` and sees ``NOT_LOADED``;
       request ids of before the reset are used again and must get the
       right blocks. Resets after one to four configuration transfers. A
       reset during a LOAD_INDEX. ``cmd_ready`` stays low while the fabric
       is held in reset. A core reset with ``scan_mode`` high, which must
       bring ``cmd_ready`` and ``blk_tready`` low one edge after ``rst_n``
       falls, and normal traffic after it. Last, ``scan_mode`` high for one
       ``clk`` edge during a resident lookup, which opens every clock gate.
       The same lookup runs from a core reset in lane 0 and in lane 1, with
       the pulse at each of cycles 20 to 40 after the command moves (the
       data block's restart search, 32 restarts of two entries). Both lanes
       must end with the same status, and at least one pulse must change
       the outcome. ``scan_en`` stays low, so that netlist chains do not
       shift in gate-level runs.
     - R6, R8, S1, S3, S4
   * - ``test=reset_fabric``
     - ``hresetn`` alone in mid-traffic three times, with AHB-Lite reads in
       flight. Lookups around the reset may see ``NOT_LOADED``, later ones
       must. Descriptors read zero, counters follow the core, and a write
       and a read in the first cycle after the reset.
     - R6, R7
   * - ``test=reset_both``
     - Both resets together at their minimum lengths from random points of
       the traffic. ``rst_n`` in each of 32 core cycles after a descriptor
       write, where the core must end with the written count. ``hresetn``
       in each of 12 fabric cycles after a descriptor write.
     - R6
   * - ``test=dma``
     - The through bus with random data across a core reset and a fabric
       reset.
     -
   * - ``test=review``
     - Index partitions whose 16-byte separators start at bytes 14 and 15
       of a word. Data blocks of 16-byte keys at bytes 14, at 15 and at
       every byte in turn, looked up twice (the second time resident, with
       no fetch and holds of 128 cycles or less). The densest index
       partition (310 entries). A partition whose lane is busy while
       another lane is free. A miss under steady resident traffic, served
       within 4,000 cycles. A data block of 260 restarts. Three index
       partitions of 289 entries, looked up at once so that each runs in
       its own lane, and three partitions of keys that differ in one byte,
       likewise. Worst-format partitions whose tested restart entries
       start at byte 15 with two-byte value lengths, in three shapes
       (those entries alone, the scanned interval too, and minimal
       lengths with 128-byte values there), resident with holds of 128
       cycles or less. Restart entries at bytes 13, 14 and 15 with
       two-byte lengths whose keys differ from the lookup key only in byte
       13, 14 or 15. Three such partitions, one a lane, at 19.9 lookups a
       microsecond or more.
     - R1, R11, S2
   * - ``test=long_values``
     - Values of 65, 96, 127, 128, 129, 200, 300, 500 and 1,000 bytes
       between short ones in one interval and at restart entries, short
       values with two-byte lengths, and a key above each, so that scans
       pass every long value. Values of 4,000 and 3,900 bytes (a key
       behind the 3,900) and of 4,075 bytes, the 129-beat packet, with
       ``res_tready`` at 100 and 30 percent. Three-byte varints at a
       scanned entry and at a restart, a length of 16383, a two-byte
       length one byte past the end of entries, a 200-byte value that ends
       at the end of entries, an index entry whose length 7 is a two-byte
       varint, and a 4,102-byte block behind a handle, which must give
       ``CORRUPT_BLOCK`` after only the filter and index fetches. Entries
       at bytes 13, 14 and 15 with two-byte lengths and 16-byte keys, in a
       block scanned in one interval, in a block of restarts only and in a
       block with long values; the short-value blocks are looked up again
       resident, with no fetch and holds of 128 cycles or less. Then 360
       lookups in rounds of three over a partition with long values and two
       with short values, a lane each, with ``res_tready`` between 30 and
       100 percent; every result is checked, results of one partition must
       leave in command order, and all three lanes must be used. Last, a
       LOAD_INDEX right behind a 4,000-byte value, and a core reset in the
       middle of a 4,075-byte packet.
     - S5

In the index partitions of ``test=review`` every separator leads to a small
block of its own, which holds the separator and a key just above the
separator before it. A lookup is then found only when the index search ends
at the right entry.

Coverage
--------

The coverage check of ``signoff`` counts the RTL lines and branches that the
runs reach together, and asks for 90% of each. We measure it with
``signoff run signoff/sst_lookup.toml --only coverage`` and read
``coverage/uncovered.txt`` in its output folder.

Before the stalled fetch port of ``test=backpressure``, the index search past
its last entry in ``test=index`` and the ``scan_mode`` reset in
``test=reset_core`` were added, the runs reached 99.84% of lines and 99.08%
of branches. The points left were a hold that stops at 65,535, an index
search that finds no entry, the reset bypass, and the two points below. The
runs now reach 100% of both (1,260 lines and 541 branches).

Two points cannot be reached and are excluded in ``signoff/sst_lookup.toml``
with their reasons:

* the default arm of the searcher's mode case, since the four-bit mode
  register is only loaded with one of its nine named states;
* the else arm of the top index's start check, which needs a loaded table
  whose count is zero. A LOAD_INDEX of a zero count is a bad command, and a
  descriptor change clears the loaded bit at the edge where a command could
  first take the new count.

Decisions
---------

Where the specification left a point open, the bench takes what a user of
the block would expect.

* An index partition can't reach the 314 restarts that the size bound
  allows, since there are only 256 one-byte keys. The densest one has 310
  entries (256 one-byte and 54 two-byte keys), and the bench builds it.
* Partition handles carry no table, and tables are separate files that may
  use the same offsets. The bench expects each lookup to use its own
  table's blocks.
* When the filter rejects a key and the index partition is corrupt on the
  key's path, ``NOT_FOUND`` and ``CORRUPT_BLOCK`` are both accepted, since
  the filter test overlaps the index search.
* Which entries a search reads depends on its path, so each corrupt lookup
  is aimed at the entry or offset that every path must read: the entry it
  finds, the restart it scans from, or the trailer.
* In the workload, rounds of three lookups visit the three partitions in
  random order, so that every lane has work. A uniform random stream
  measures the dispatcher's queueing instead of the lanes.
* A LOAD_INDEX carries random bits in its key length field, which the
  interface says is ignored.
* A fabric reset must not drop a status snapshot that the core has sent
  but the fabric has not taken: a sticky event must show in ``STICKY``
  before the reset or after it. The specification sends snapshots
  continuously and ORs each one into ``STICKY``, which we read as no
  event being lost.
* A lookup that returns a value over 64 bytes only has to report a hold
  that is not zero. The specification ends its count at the header write,
  whose cycle the design chooses, and the streaming that follows is not
  counted. The hold bound of the cycle budget is not checked in mixed
  traffic, where a long packet delays the other lanes.
* The time that a long packet keeps the result port is printed for the
  4,075-byte value and not checked, since the specification fixes only its
  least value of one cycle a beat.

Not tested
----------

* ``LANES`` other than 3 in the sign-off bench, which overrides no
  parameter. ``tests/lanes/run.sh 4`` builds a copy of the bench with
  ``LANES`` at 4 and runs the workload, index and review runs (R10). Its
  first run failed the index run's count of lanes in use, which assumed as
  many partitions as lanes; the check now allows for three partitions on
  four lanes, and all three runs pass (runs L4 and L5).
* Scan shift, which the project's own scan shift simulation covers. The
  clock gates' test enable is driven outside a core reset only by the
  ``scan_mode`` pulses at the end of ``test=reset_core``, and there only in
  lanes 0 and 1.
* A ``STICKY`` clear in the same cycle as a snapshot setting the bit, and
  reads of the counters in the cycle they change. Neither can be placed
  from the ports.
* Counters wrapping at 2^32, and the request-id sequence wrapping while
  eight requests to one destination are outstanding.
* That a failed LOAD_INDEX leaves ``BLOCK_ERROR`` clear, since the model
  accepts the flag either way, and a LOAD_INDEX with key bits 127:40 other
  than zero.
* Tables whose slot ranges overlap, unaligned AHB-Lite addresses, and an
  upstream that breaks the reset rule.
* A descriptor written over AHB-Lite while lookups in that table run,
  other than through a fabric reset.
* The floorplan cases R12 to R14 and the loop's slack (R13), which belong
  to the flow.

Own scripts
-----------

These run on the final database and netlist in ``make signoff``, and each
was seen to fail on a bad input.

* ``tests/scan_shift/run.sh`` shifts every chain on its own clock with
  ``scan_en`` and ``scan_mode`` high, in Verilator over cell models that
  Yosys builds from the kit's typical Liberty, and checks each
  ``scan_out`` after exactly the chain's length (with the inversions of the
  QN-only scan flops) and each flop's place in the chain file. On the
  repaired netlist all 16 chains passed in 84 s. Its bad case swaps two
  flops of chain 5 in the chain file and must fail at bit 100. It is
  two-state and zero-delay, so it shows no unknowns and no shift hold,
  which timing covers.
* ``tests/reset_x/run.sh`` is the four-state reset check in Icarus, with a
  bad case that removes one reset.
* ``tests/floorplan_check.tcl`` holds the database to the floorplan and
  scan rules, utilization and the SLVT share, with bad cases for a macro's
  orientation and for an SLVT share over 25%.
* ``flow/views_check.tcl`` reads every hand-off view back and fails on a
  driver with a load that has no parasitics in the SPEF. Its bad case
  removes one loaded net of lane 0 from a copy of the SPEF.

Revisions
---------

Each ECO's patch changes the model and the bench in its own copy and adds
one test. A bench holds at most twelve runs and the base revision has
twelve, so the revision's test follows the through-bus test in the run
``test=dma`` (``+also=prefix`` in ECO A, ``+also=shared`` in ECO B), after
``STICKY`` has been cleared. The test can still be run alone with
``+test=prefix`` or ``+test=shared``.
``make eco-a-bench`` and ``make eco-b-bench`` build the copy and run
``signoff run signoff/sst_lookup_eco_NAME.toml --only lock,design,bench``,
and ``make ci`` runs both.

In ECO A's copy the model decodes the prefix field, cuts the key, ignores
the filter for a prefix lookup, and lets the scan read on past the end of
its interval to the first key at or above the cut key. In ECO B's copy the
model compares each shared length that it parses with the previous key's
length (zero at a restart entry) and expects ``SHARED`` with ``CORRUPT``.
``test=corrupt`` there expects ``CORRUPT_BLOCK`` for the two lookups of the
block whose shared length runs beyond the previous key, which the base
revision answers, and every ``STICKY`` check covers bit 4. In run B8's
sign-off ECO B's bench reached no scan stop with ``NOT_FOUND`` (99.85% of
lines), where the base's bench reaches it; the shorter of those two
lookups, ``NOT_FOUND`` in the base, is corrupt here. ECO B's copy therefore
adds a legal block after it, ``c``, ``ce`` (shared length 1) and ``d``, and
looks up ``cd``, which the scan must answer ``NOT_FOUND`` at ``ce``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Run
     - Revision
     - What it checks
   * - ``also=prefix``
     - ECO A
     - A table of directed cases: a key shorter than the cut key whose
       padding equals the cut key's zero byte, a shorter key below the cut
       key followed by a key above the range, keys before the range in the
       interval, a range that starts at the next restart's key (one of them
       behind a 64-byte value), a stop at the next restart's key, an empty
       range inside an interval, a range that starts at the first key of
       the next block behind a last-key separator, a separator inside the
       range (``NOT_FOUND``), an empty range between two blocks, a cut key
       above every separator, a block of long values and two-byte value
       lengths (a restart entry with a two-byte length, entries with 200-
       and 130-byte values, a two-byte length inside an interval, and a stop
       at the next restart's key with a two-byte length), and prefix
       lengths 1 to 16, each once found and once stopped. A block of
       two-entry intervals whose restarts hold 16-byte keys at byte 15 and
       14 of a word in turn, so that key bytes 14 and 15 come with the
       entry's third word: 15-byte cut keys found at seven such restarts
       after an interval below them, and seven that differ from them in byte
       14 alone (``NOT_FOUND``). Every case has
       its outcome written in the bench, and the model must agree. Flag
       with a length of 0, 17 and 17 to 31, a length above the key length,
       a length without the flag, the flag on a LOAD_INDEX and on a key
       length of 0, and reserved bits 191:160: ``BAD_COMMAND``. 192 prefix
       lookups of keys and near misses at every length in the one-byte
       table, whose separators are last keys, where the model must give the
       first key that begins with the cut key, found by going through the
       sorted keys. 48 full lookups of the same table. Prefix lookups of
       the longest case, a worst-format index partition whose first block
       has interval 31 of 16-byte keys at byte 14 or 15 below the cut key
       and restart 32 beginning with it: no hold above 129 cycles, full
       lookups in the same block no hold above 128, and ``FIGURE
       prefix_hold_max``.
   * - ``also=shared``
     - ECO B
     - A shared length equal to the previous key's length (found), one
       beyond it in the scan, 16 after a 3-byte key (also a key length of
       17), one beyond it after the scan's stop (found, no flag), a restart
       entry with a shared length tested by the restart search and read
       first by the scan, an index entry with a shared length, one beyond
       the previous key on an entry with a two-byte value length, one equal
       to it on a two-byte length after a 200-byte value (found, no flag),
       and a restart entry with a shared length and a two-byte value length,
       each with ``STICKY`` after it, then all at once. ``SHARED`` and ``CORRUPT``
       read and cleared each on its own. A core reset alone, after which
       ``STICKY`` still holds both flags and a new abort sets them again.
       A fabric reset alone, with a read of ``STICKY`` in the first cycle
       after it (zero), then a new abort.

Both copies pass ``signoff run ... --only lock,design,bench`` (17 items
each). The Verilator build takes almost all of that time.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``lookup_mps``
     - ``lane_hold_max``
     - ``prefix_hold_max``
   * - ECO A
     - 23.56
     - 126
     - 129
   * - ECO B
     - 23.56
     - 126
     -

Each new run was seen to fail on a bad design. Each copy's bench was built
over the base RTL, and over the revision's RTL with one part of the change
taken out, and the new run was run alone. The case of restarts at bytes 14
and 15 was seen to fail on the second form of record A4 (a stop at the next
restart's header) with the compare's plain byte equality in place of the
late bytes; on the revision's RTL it passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - First failure
   * - ``test=prefix``
     - base RTL
     - a prefix lookup gets ``BAD_COMMAND``
   * - ``test=prefix``
     - the scan stops at the end of its interval
     - the range that starts at the next restart's key gives ``NOT_FOUND``
   * - ``test=prefix``
     - the filter answer is used
     - a cut key that is not a key gives ``NOT_FOUND``
   * - ``test=prefix``
     - ``FOUND`` only on an equal key
     - a cut key that is not a key gives ``NOT_FOUND``
   * - ``test=prefix``
     - the key is not cut
     - a longer key gives ``NOT_FOUND``
   * - ``test=prefix``
     - record A4's second form, byte equality without the late bytes
     - a 15-byte cut key at a restart at byte 15 gives ``NOT_FOUND``
   * - ``test=shared``
     - base RTL
     - the shared length beyond the previous key is not ``CORRUPT_BLOCK``
   * - ``test=shared``
     - no ``SHARED`` event in the lane
     - ``STICKY`` reads ``CORRUPT`` alone
   * - ``test=shared``
     - no check at a restart entry
     - a restart entry with a shared length is found
   * - ``test=shared``
     - no cause from a search step
     - the restart search's abort leaves ``SHARED`` clear
   * - ``test=shared``
     - no cause from the scan
     - the scan's abort leaves ``SHARED`` clear

The ECO configurations draw mutants from the units that their patch
changes, and list every other unit under ``mutants.keep``: ECO A from
``cmd_ingress``, ``top_index``, ``dispatcher``, ``lane``, ``block_searcher``
and ``key_compare``, and ECO B from ``block_searcher``, ``lane``,
``status_sync`` and ``ahb_regs``. The top, ``sst_lookup``, is drawn from
in both, since ``signoff`` refuses to keep the top. The draw is made from the
text of those whole units, not from the patched lines alone. ECO B keeps
``top_index``, and with it the separator handle memory ``sram_256x64``, which
only ``top_index`` holds, so that wrapper is not listed, since ``signoff``
fails a keep entry for a module that the drawn design does not contain.

With ``--only mutants``, ECO A's draw on the revision before the
searcher's two-byte repair caught 26 of 30 and 17 of 20 in control logic,
three mutants of ``dispatcher`` among them. No mutant fell on the patched
lines. Its survivors lie in logic that ECO A leaves as it is:

* the top bit of the data block size in lane 0 (30) and lane 0's partition
  register held valid (31), which the base bench now catches with a legal
  4,096-byte data block in every lane (``test=corrupt``) and with the lane
  that a partition takes after a reload (``test=index``);
* a stuck bit of one index cache slot's term of the restart offset (8), the
  handle load on a walk's first step (104), and two extra reads or slot
  loads in the top index's search phases (3 and 99), which change no
  result: the slot's term is zero whenever it is selected, the handle is
  loaded again by every later rejection before the lane reads it, and the
  extra reads and loads are overwritten before use;
* the top index checking the loaded bit in every search phase (101), which
  shows only for a lookup that the top index has taken when its table's
  descriptor changes, a case that the interface leaves open.

ECO B's draw in run B8's sign-off caught 29 of 30 (one of them by hanging
the bench) and 16 of 20 in control logic. Its survivors are a bit of the
searcher's ``room - 1`` for a wide header (28), the fabric's snapshot capture
inverted (96), which loads the held snapshot in every other cycle instead,
and that snapshot does not change while a transfer is pending, the handle
load on a walk's first step (99), ``rst_n`` held high in the searcher's
``arrive_valid`` (109) and the search-mode term of ``option_offset`` (111).
The reading of the snapshot capture comes from an earlier draw, where the
same change was numbered 94; the other four were not analysed.

Equivalence of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A revision's layout is the base database with a patch that ``eco/patch.py``
derives between the base's synthesis and the revision's. Its ``files.synth``
is the base's synthesis with the same patch in it (``1_synth_patched.v``),
so ``equiv`` compares the layout with a netlist whose unchanged logic is the
base's own. The revision's own synthesis is not used for that, because ABC
maps a whole lane module at once and rebuilds the filter's hash XOR trees
(69 registers, each the parity of about 68 key bits), which ``equiv`` can't
decide against the base's trees.

The patch is checked in three ways:

* ``eco/patch.py`` fails on a loop and on any endpoint where random
  simulation (65,536 vectors) of the patched base differs from the revision.
* ``equiv`` on a scratch configuration, with ``synth`` the revision's own
  ``1_synth.v`` and ``odb`` a database read from ``1_synth_patched.v``,
  must prove every register but the 69 hash registers, which it leaves
  undecided. It was run on the patches of run E4, and no make target runs
  it.
* ``rtl`` in the revision's sign-off compares the layout with the revision's
  RTL.

Run E4 (``runs/e4_eco_patches.rst``) holds the figures.
