SSTable lookup engine specification
===================================

The engine answers point lookups against sorted string tables for the
storage offload controller. A lookup names a table and a key of 1 to 16
bytes. A shared top-level index picks the index and filter partition, a
dispatcher hands the lookup to one of ``LANES`` identical lanes, and the
lane tests the partition's filter, searches the index partition for the
data block, searches that block and returns the value. Blocks that a lane
does not hold are fetched over the fetch port and arrive, decompressed and
CRC-checked, on the block stream. A 288-bit bus of the DMA engine crosses
the block on its own clock and only passes through.

The block is hardened flat as one level, ``sst_lookup``, on ASAP7 at
850 MHz. ``LANES`` is 3. What is seen at the ports and registers is given
in :doc:`interface`, and the floorplan in :doc:`floorplan`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Logic
   * - ``clk``
     - 1.176 ns (850 MHz)
     - ``rst_n``, synchronised by ``reset_sync`` on assertion and on
       release
     - everything but the through bus and the AHB-Lite slave
   * - ``dma_clk``
     - 1.0 ns
     - none
     - ``dma_pipe``
   * - ``hclk``
     - 2.5 ns
     - ``hresetn``, synchronous
     - ``ahb_regs`` and the fabric halves of ``config_sync`` and
       ``status_sync``

The three clocks are asynchronous to one another. In scan shift every
clock runs at 100 MHz and ``scan_mode`` bypasses the reset synchroniser.
Every register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The through bus has no reset.

Resets
------

``rst_n`` must be held low for at least 34 ``clk`` cycles and 16 ``hclk``
cycles with ``clk`` and ``hclk`` running, which is 40 ns at the rated
periods. The fabric must see the core-alive flag low through its two-flop
synchroniser, and must drop a pending request before the core samples it
again, which takes ``Tc + 3Th`` plus three flop delays, about 9 ns at the
rated periods. The two counts leave a margin of four over that at any
ratio of the periods. ``hresetn`` must be held low for at least 4 ``hclk``
cycles and 6 ``clk`` cycles with both clocks running, 10 ns at the rated
periods. The core must see the fabric-alive flag fall and drop its status
request and configuration acknowledge within three ``clk`` cycles, which
two ``hclk`` cycles cover at the rated periods, and the two counts leave a
margin of two. Either clock may run slower than its rated period, and the
least lengths are then still the cycle counts above.

``rst_n`` is synchronised on assertion and on release. ``cmd_ready``,
``blk_tready``, ``res_tvalid`` and ``fetch_valid`` are low from the third
``clk`` edge after ``rst_n`` falls until the core leaves reset, and
transfers on the edges before are dropped with the reset.

A reset of the core alone (``rst_n``):

* clears every lane's resident blocks and every table's loaded bit, drops
  held and running lookups without results, and discards a partly sent
  result packet (``res_tvalid`` falls);
* keeps ``cmd_ready`` low after the reset until the fabric side has sent
  its held table descriptors once more;
* does not change the AHB-Lite registers. The fabric side sees the
  core-alive flag fall and rise, and transfers its descriptors again.

While ``rst_n`` is low, upstream must drop every fetch request that was
outstanding when it fell or was taken since, and any partly sent block.
Request ids restart after a core reset, so a block from before the reset
could otherwise match a new request (see :doc:`interface`).

A reset of the fabric alone (``hresetn``):

* returns the AHB-Lite registers to their reset values (every table
  descriptor zero, sticky flags clear, counters zero on the fabric side);
* makes the fabric send its reset descriptors to the core when it leaves
  reset. Each table whose descriptor changes by that transfer loses its
  loaded bit, so a lookup in it returns ``NOT_LOADED``;
* does not stop lookups that are running, and does not change the core's
  counters, which the next status transfer reports.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - filter lines
     - ``fakeram7_64x256``
     - 2 a lane
     - ``u_filter_lo`` holds bytes 0 to 31 of each 64-byte line,
       ``u_filter_hi`` bytes 32 to 63; both are read at one address
   * - index partition
     - ``fakeram_256x128``
     - 1 a lane
     - ``u_index_ram``
   * - data buffers
     - ``fakeram_256x128``
     - 2 a lane
     - ``u_data_ram0``, ``u_data_ram1``
   * - separator keys
     - ``fakeram_256x128``
     - 2 shared
     - ``u_sep_ram0`` holds slots 0 to 255, ``u_sep_ram1`` slots 256 to
       511
   * - separator handles
     - ``fakeram_256x64``
     - 2 shared
     - ``u_handle_ram0``, ``u_handle_ram1``, slots as the keys

Every memory is single-port with a one-cycle read (the data is on the
output in the cycle after the read). A 128-bit word ``w`` of a buffer holds
block bytes ``16w`` to ``16w+15``, byte ``k`` of the word in bits
``8k+7:8k``. The timing views are typical only, so the sign-off derates
them by 10%. Clock to output is 218 ps (240 ps derated).

Table format
------------

A table is a top-level index block, index partitions, filter partitions
and data blocks. Every multi-byte number is little-endian. Keys are
unsigned byte strings of 1 to 16 bytes and compare as such: the first
differing byte decides, and a key that is a prefix of another sorts first.
Keys within each block are strictly increasing.

Top-level index block
~~~~~~~~~~~~~~~~~~~~~

The block holds one 32-byte entry for each partition, in key order, so
that a block of ``n`` entries is ``32n`` bytes and arrives as ``n`` beats.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 15
     - separator key, zero beyond its length
   * - 16 to 23
     - handle word (below)
   * - 24 to 31
     - zero

.. list-table:: Handle word
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - separator length, 1 to 16
   * - 7:5
     - zero
   * - 19:8
     - index partition size in bytes, less one
   * - 41:20
     - index partition offset in the table file, in 4 KB pages
   * - 63:42
     - filter partition offset, in 4 KB pages

The separator is the last key of the partition's last data block, or any
key at or above it and below the next partition's first key. Partition
``i`` therefore holds the keys above separator ``i-1`` up to separator
``i``. A LOAD_INDEX writes entry ``e`` of the block to slot
``base + e`` (modulo 512) of the shared memories, where ``base`` is the
table's descriptor. The slot ranges of two tables must not overlap.

Index partition
~~~~~~~~~~~~~~~

An index partition is a block (below) with a restart at every entry. Each
entry's key is the separator of one data block, as above, and its value is
that block's handle of 7 bytes: the block's byte offset in the table file
(bytes 0 to 4) and its size in bytes less one (bytes 5 and 6). A data
buffer holds 4 KB, so the size field must be at most 4095. The field has
16 bits and can name a larger block, for example one that a table writer
built around a single value too long to share a block. Such an entry is
corrupt (below), and a lookup that needs its block ends with
``CORRUPT_BLOCK`` before any fetch. Index partitions are at most 4 KB.

Filter partition
~~~~~~~~~~~~~~~~

A filter partition is exactly 4096 bytes: 64 lines of 64 bytes. Bit ``j``
of line ``L`` is bit ``j mod 8`` of byte ``64L + j/8``. The filter is built
by setting, for every key of the partition, the six probe bits of its line
(below). A lookup whose six probe bits are not all set returns
``NOT_FOUND`` without searching.

Data block
~~~~~~~~~~

A data block holds entries, then zero padding to a 16-byte boundary, then
the restart array and a 4-byte trailer. Blocks are at most 4096 bytes.

.. list-table::
   :header-rows: 1

   * - Part
     - Layout
   * - entry
     - shared length (1 byte), unshared length (1 byte), value length
       (a varint of 1 or 2 bytes), the key's last ``unshared`` bytes, the
       value
   * - padding
     - 0 to 15 zero bytes, up to the next multiple of 16 from the block's
       start
   * - restart array
     - ``N`` offsets of 2 bytes, each the start of a restart entry,
       increasing
   * - trailer
     - end of entries (2 bytes, the offset of the first padding byte), then
       ``N`` (2 bytes)

An entry's key is the first ``shared`` bytes of the previous entry's key
followed by its own ``unshared`` bytes. A restart entry has a shared length
of zero. A data block has one restart interval of 1 to 16 entries for the
whole block, as LevelDB's writer keeps it, and only its last interval may
be shorter. An index partition has a restart at every entry. The restart
array and trailer are our own, aligned so that the offsets of eight
consecutive restarts share one memory word.

The value length is a LevelDB varint32 of one or two bytes. Each byte
carries 7 bits, the low group first, and bit 7 set means that another byte
follows. A two-byte varint gives lengths of 0 to 16383, and the value must
still end within the end of entries. A two-byte varint of a length below
128 (``80 00`` for an empty value, say) is legal and means its decoded
length. A value therefore takes whatever room its block has, up to 4075
bytes after a one-byte key in a 4 KB block. The shared and unshared
lengths stay single bytes, since keys are at most 16 bytes. In an index
partition the value length is always the single byte 7.

The worst legal formats set the cycle budget. An index entry of minimum
size (a 1-byte key and a 7-byte value) takes 11 bytes and 2 more in the
restart array, so a 4 KB index partition holds at most 314 restarts. A
data block of minimum entries with 16 entries a restart holds 60 restarts.
A block with a shorter interval has more restarts and a shorter scan, and
the sum of search and scan cycles is largest at 16. A block whose
intervals vary is outside the format. The engine still answers it
correctly but may hold its lane for longer than the budget.

Corrupt blocks
~~~~~~~~~~~~~~

A search stops with ``CORRUPT_BLOCK`` and sets the sticky flag
``CORRUPT`` when, on its path through a block, it meets:

* a trailer whose ``N`` is zero, or a block size other than the end of
  entries rounded up to 16, plus ``2N + 4``;
* a restart offset at or beyond the end of entries;
* an entry that runs past the end of entries;
* a key length (shared plus unshared) of zero or over 16, which includes
  every shared or unshared length byte of 128 or more;
* a value-length varint of three bytes or more, that is, one whose second
  byte has bit 7 set;
* in an index partition, a shared length other than zero, a value length
  other than the single byte 7 (so a two-byte varint of 7 is corrupt), or
  a block handle whose size field is 4096 or more; in a data block, a
  restart entry with a shared length other than zero.

Only what the search reads is checked. The size field is checked in the
entry that an index search takes, and a restart offset when the search
tests or scans from its restart. An unsorted block is not detected.
In the base revision a shared length larger than the previous key's length
is not an error. The rebuilt key takes the previous key's bytes, which are
zero beyond its length, so the outcome is defined. ECO B makes such an entry
corrupt (see `Revisions`_).

Filter hash
-----------

The hash ``h`` is the CRC-32 of the IEEE 802.3 polynomial, reflected, with
an initial value and final inversion of all ones (as zlib's ``crc32``),
over 17 bytes: the key zero-padded to 16 bytes, then its length. The line
is ``h[5:0]``. The six probe bits are ``(base + i * step) mod 512`` for
``i`` from 0 to 5, with ``base = h[14:6]`` and ``step = {h[22:15], 1}``.

.. list-table:: Test vectors
   :header-rows: 1

   * - Key (hex)
     - ``h``
     - Line
     - Probe bits
   * - ``61``
     - ``4aab5d66``
     - 38
     - 373, 34, 207, 380, 41, 214
   * - ``6162``
     - ``6d43a438``
     - 56
     - 144, 415, 174, 445, 204, 475
   * - ``616200``
     - ``1a4494ae``
     - 46
     - 82, 357, 120, 395, 158, 433
   * - ``7573657230303030303030303031``
     - ``8fc17133``
     - 51
     - 452, 201, 462, 211, 472, 221
   * - ``0102030405060708090a0b0c0d0e0f10``
     - ``050671e3``
     - 35
     - 455, 480, 505, 18, 43, 68
   * - ``ff`` repeated 16 times
     - ``32e8b555``
     - 21
     - 213, 120, 27, 446, 353, 260

Lookup
------

Commands pass through ``cmd_ingress``, which checks the reserved field,
the opcode and the key length, to ``top_index``. The prefix lookup of ECO A
is given under `Revisions`_.

Top-level search
~~~~~~~~~~~~~~~~

A LOOKUP in a table whose loaded bit is clear completes with
``NOT_LOADED``. Otherwise ``top_index`` binary-searches slots ``base`` to
``base + count - 1`` of its table for the first separator at or above the
key, comparing with the separator's own length. Each step reads one key
word and its handle word and compares in the next cycle, 3 cycles a step
and at most 10 steps. A key above the table's last separator completes
with ``NOT_FOUND``. Otherwise the lookup, with its partition handle, goes
to the dispatcher.

Dispatch
~~~~~~~~

A partition is resident in one lane at most. The dispatcher holds up to
four searched lookups, and in each cycle sends the oldest one that a lane
can take:

* a lookup whose partition a lane holds goes to that lane, into its
  one-entry next-command register if the register is empty;
* a lookup whose partition no lane holds goes to the least recently used
  free lane (no lookup running and the next-command register empty), which
  claims the partition at once and fetches;
* when the oldest held lookup misses residency and no lane is free, the
  least recently used lane is reserved for it: it is sent nothing more
  until it is free and has taken that lookup. Without this a steady stream
  of resident lookups could keep every lane busy and starve the miss.

A lane is used when it is sent a lookup, which orders the lanes for least
recent use. After reset the order is lane 0 first.

Lanes
~~~~~

A lane runs one lookup at a time:

1. If the partition is not resident, the lane claims it and drops its data
   buffers, which are tagged by offset alone. It fetches the filter
   partition and then the index partition, waits for both blocks and
   builds the index partition's restart cache (below).
2. The filter unit hashes the key, reads the line and tests the six probe
   bits. A clear bit completes the lookup with ``NOT_FOUND``. The test
   overlaps the index search.
3. The block searcher searches the index partition for the first entry
   whose key is at or above the lookup key, and reads that entry's block
   handle. None completes the lookup with ``NOT_FOUND``.
4. If neither data buffer holds that block (by its offset), the lane
   fetches it into the buffer used less recently (an invalid one first,
   and buffer 2 of the request id before buffer 3), waits for it and
   builds its restart cache.
5. The searcher finds the last restart whose key is at or below the lookup
   key (none completes with ``NOT_FOUND``), then scans the entries from
   there: it rebuilds each key from the one before and compares it with the
   lookup key, and stops at the first key at or above it, or at the end of
   the restart interval. An equal key is ``FOUND``, anything else
   ``NOT_FOUND``.
6. The value reader copies a value of up to 64 bytes to the lane's result
   buffer with its header, and the lane is free. A longer value is not
   copied. The header is written to the result buffer first, and the value
   beats then stream from the data buffer to the result port. The lane
   stays busy, and keeps that data buffer, until the last value beat has
   been read from it.

A block that arrives flagged by ``blk_tuser``, or whose last beat does not
fall where its size says, leaves its buffer invalid, completes the lookup
with ``BLOCK_ERROR`` and sets the sticky flag ``BLOCK_ERROR``. The next
lookup fetches only the blocks of the lane that are not valid, such as the
index partition alone after a bad index partition. A LOAD_INDEX
invalidates every lane's buffers.

Index load
~~~~~~~~~~

A LOAD_INDEX waits until every earlier command has completed, which is when
the result arbiter has taken the last beat of its result. A LOAD_INDEX
behind a long value therefore waits for its last beat, and one behind
results that wait at a stalled result port waits for the port. The load
then clears its table's loaded bit, makes every lane drop its resident
blocks, fetches the top-level index block (``count`` entries of 32 bytes)
and writes each beat's separator and handle word to the shared memories.
After an error-free last beat it sets the table's loaded bit and completes
with ``INDEX_LOADED``. A flagged block or a last beat in the wrong place
completes it with ``BLOCK_ERROR``, leaves the table not loaded and sets the
sticky flag ``INDEX_ERROR`` (not ``BLOCK_ERROR``). Commands behind a
LOAD_INDEX wait for it. A LOAD_INDEX of a table whose count is zero
completes with ``BAD_COMMAND``.

Block searcher
--------------

Each lane has one searcher, which reads the index partition or a data buffer
through a read mux. The words of an entry are rotated by the entry's byte
alignment as they arrive and written into a 26-byte entry register, so that
byte ``k`` of the register is block byte ``e + k`` for an entry at offset
``e``. The register holds the header, the key delta (at most 16 bytes) and,
for an index entry, the 7-byte handle. The header is 3 bytes, or 4 when the
value length is a two-byte varint, and the first byte of the varint decides
which. With a 16-byte key delta the header and key take 19 or 20 bytes, so
they lie within two words when the entry starts at bytes 0 to 13 of a word
(0 to 12 with a two-byte varint) and within three otherwise. The searcher's
read count follows the decoded header length, in data blocks and at restart
points alike. The varint's first byte is in the entry's first word for an
entry at bytes 0 to 13, and an entry at byte 14 or 15 always takes three
reads, so the count is known from the first word.

The key is rebuilt from the entry register and the rebuild register (the
previous key) into the rebuild register, and ``key_compare`` orders it
against the lookup key and gives the equality of each byte. Bytes of the
rebuild register beyond the key length are zero after every rebuild.

The corrupt-entry checks read the registered header, never a word in the
cycle it arrives. In a search they act in the cycle after the compare, before
its outcome is used, and in the scan they are loaded with the key into the
rebuild register. A handle whose size field is 4096 or more is treated as a
corrupt index entry, since such a block cannot be fetched.

Restart cache
~~~~~~~~~~~~~

The restart search walks the bits of the restart index from the highest bit
``j`` with ``2^j`` below ``N``. With restart ``cur`` known, or at first taken,
to be at or below the lookup key (below, in an index partition), it tests
restart ``cur + 2^j`` when that restart exists, and moves ``cur`` there if
that restart's key is at or below (below) the key. Steps whose restart does
not exist are skipped at no cost. Restart 0 is never tested by the walk. A
data search scans from restart ``cur``. An index search reads restart
``cur``, tests restart 0 as one more step when ``cur`` is still 0, and takes
the entry at restart ``cur`` if its key is at or above the lookup key, or
else the entry at restart ``cur + 1`` (none when ``cur + 1`` is ``N``).

For ``j`` of 3 and more the tested restart is a multiple of 8. Each buffer
has a register cache of the offsets of restarts ``8k``: 40 for the index
partition, which covers partitions of up to 320 restarts, and 8 for each data
buffer, which covers blocks of up to 64 restarts. An index entry takes at
least 13 bytes with its restart offset, so a 4 KB index partition holds at
most 314 restarts. The cache is filled after the block is written: two reads
for the trailer, then one restart array word for each cache slot (40 or 8
reads, shifted in as they arrive), then one cycle that works out the
buffer's first test. This is at most 45 cycles, outside the lookup's budget.
A restart offset above 4095 is held as 4095, so that the end-of-entries check
rejects it.

Once bit 3 is settled the remaining candidates share one word of the restart
array. The first step that needs that word reads it first, and the searcher
keeps its eight offsets for the steps that follow. A tested restart that is
in neither the cache nor the kept word (in a data block of more than 64
restarts) is handled the same way, by reading its restart array word first.

Search step
~~~~~~~~~~~

A step tests one restart in 4 cycles, with a value length of either width.
The offset ``o`` of the tested restart is in a register when the step
starts, and the offsets that either outcome will test next are worked out
while the step's words are read, so that the compare only selects one of
them.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Memory
     - Searcher
   * - 0
     - read word ``o/16``
     - both outcomes' next restarts
   * - 1
     - read word ``o/16 + 1``
     - first word into the entry register; next restarts' sources
   * - 2
     - read word ``o/16 + 2``
     - second word arrives; key into the rebuild register; the reject
       outcome's offset
   * - 3
     - free
     - third word arrives; compare; the keep outcome's offset
   * - 4
     - next step's cycle 0
     - the outcome selects the next offset; a rejected index entry's handle
       is kept

In a step at byte 14 or 15 the first byte of the value length arrives in
the second word, with the key. As the key is loaded, that byte chooses
whether the key delta starts at entry byte 3 or 4, since a restart entry's
delta is not shifted. Key byte ``k`` of an entry at byte ``a`` with an
``h``-byte header lies in the third word when ``a + h + k`` is 32 or more,
and such bytes go to the compare directly from that word in cycle 3.

.. list-table:: Key bytes in the third word
   :header-rows: 1

   * - Entry at byte
     - One-byte value length
     - Two-byte value length
   * - 13
     - none
     - 15
   * - 14
     - 15
     - 14 and 15
   * - 15
     - 14 and 15
     - 13 to 15

A step that first reads a restart array word takes one
more cycle: the word is read in its cycle 0 and its offset addresses the
entry in the cycle it arrives.

The entry that an index search takes is restart ``cur + 1``, which the walk
tested and rejected, or restart 0 after its own step. Either way it was the
last entry rejected, and its handle was kept from the entry register then,
so the index search needs no read after its last step.

Scan
~~~~

The scan starts at restart ``cur``, or at restart 0 when the walk kept no
restart, and reads that restart entry again as its first entry. It reads
the first two words of each entry, or three when its header and key can
reach a third word (above), and reads the next entry's words as soon as the
header gives its offset, so an entry takes 2 or 3 cycles. The offset of
the next entry is the value's start plus its decoded length, so a long
value costs the scan no more cycles than a short one.

An entry's key is rebuilt into the rebuild register in the cycle its last
word arrives, with the bytes of that word taken directly, and is compared
with the lookup key from the next cycle on. The compare decides within its
cycle whether the scan advances. The advance enable is the enable of the
rebuild register's clock gate, which loads the next key and with it the
entry's value offset, value length and corrupt flag. No other select stands
in this loop.

The scan stops at the first key at or above the lookup key, or when the next
entry starts at or beyond the offset of restart ``cur + 1`` (the end of
entries, after the last restart). That restart was tested and rejected by the
walk, so its offset is at hand. An equal key is ``FOUND``, anything else
``NOT_FOUND``. The outcome is registered for one cycle before the value read
starts.

Cycle budget
------------

With its blocks resident, a lookup that returns a value of up to 64 bytes
holds a lane for at most 128 cycles. This holds in every legal format,
including two-byte value lengths and blocks whose other entries hold
longer values. The hold is counted from the cycle the lane starts the
lookup through the cycle its header is written into the lane's result
buffer, and the header reports it. That write waits for the lane's earlier
result to leave the buffer, so the bound needs a result port that keeps up
(see `Long values`_). The worst legal format gives:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - start: filter and index search started
     - 1
   * - hash, filter line read and probe test, overlapped with the index
       search
     - 0 (9)
   * - index partition: 9 search steps of 4, one of them 5, and the test of
       restart 0 when no restart is kept
     - 41
   * - handle kept and data buffer checked, data search started
     - 2
   * - data block: 6 restart search steps of 4 with either width of value
       length, one of them 5
     - 25
   * - scan: the restart entry and 15 entries of at most 3 cycles, and the
       last rebuild
     - 49
   * - compare, stop, value read of 5 words and header write
     - 8
   * - total
     - 126

The worst case is a lookup key at or below the first separator of the
index partition, the searched interval's entries at byte 14 or 15 and a
64-byte value spread over five words. The bench's workload run prints the
largest hold it sees as ``lane_hold_max``.

The top-level search takes at most 30 cycles a lookup, so one unit feeds
three lanes at about 28 million lookups a second against the 21 million
that they take. The next-command register hides the dispatch, and the next
lookup starts in the cycle the header is written. Three lanes at 126 cycles
give 20.2 lookups a microsecond when every lane has its next lookup waiting
and every value is of up to 64 bytes, as when lookups visit partitions
resident in different lanes in turn. A partition is resident in one lane
only and the dispatcher holds four lookups, so in a random stream a lane
can idle while the held lookups wait for another. A uniform random stream
of worst-format lookups over three resident partitions was measured at
17.0 to 18.2 lookups a microsecond.

Long values
~~~~~~~~~~~

The hold count of a lookup that returns a value of more than 64 bytes ends
by the same rule, in the cycle its header is written into the result
buffer. That write comes before the value streams, so the count does not
include the streaming. The lane then stays busy while the value streams
from its data buffer.

The packet of an ``n``-byte value keeps the result port from its header to
its last beat, which is at least ``1 + ceil(n/32)`` cycles. Its value beats
leave at the rate that the lane reads them from the 128-bit data buffer,
where a word is half a beat, so a 4,075-byte value holds the port for a few
hundred cycles. Every cycle with ``res_tready`` low adds to it. The result
arbiter takes whole packets, so results of other lanes wait behind a long
packet for that long. A lane whose result is still waiting cannot write its
next header, so in traffic that mixes long values the holds of other lanes
can also exceed 128 cycles and the throughput falls below the figure above.
Within one lane results still leave in the order that the lane ran its
lookups.

Configuration and status crossings
----------------------------------

The table descriptors live in ``hclk`` registers and reach the core by a
four-phase request and acknowledge handshake in ``config_sync``. The
fabric side holds the descriptors in a transfer register from the request
until the synchronised acknowledge has returned low, and the core copies
them when it sees the request. A descriptor write while a transfer is
pending waits with ``ahb_hreadyout`` low. When either side leaves reset,
the handshake restarts from idle and the fabric sends its descriptors once
more. The core raises ``config_ready`` on the first transfer after its own
reset, and until then ``cmd_ready`` stays low. A transfer that changes a
table's descriptor clears that table's loaded bit.

Status returns the same way in ``status_sync``: the core sends a snapshot
of its lookup and found counters and the sticky events gathered since the
last snapshot, continuously. While a transfer is pending the core keeps
counting and ORs new sticky events into the next snapshot. The fabric ORs
each snapshot's sticky bits into the ``STICKY`` register and copies the
counters.

Every crossing passes through ``sync_cell`` synchronisers on the request,
acknowledge and alive flags, and the held registers are sampled only under
a synchronised request or acknowledge.

Through bus
-----------

``dma_in`` is registered on ``dma_clk`` in exactly three stages and leaves
as ``dma_out``, three cycles later. The stages sit at the west edge, in the
shared channel and at the east edge. The bus has no reset, and its value
in the first three cycles is undefined.

Scan and clock gating
---------------------

Register groups with an enable (keys, windows, command and value
registers) are clocked through ``clock_gate`` wrappers around
``ICGx1_ASAP7_75t_R``, whose test enable is ``scan_en | scan_mode``. Flops
are replaced by scan flops after the floorplan and stitched by location
after global placement into 16 chains that never mix clocks: 13 on
``clk``, 2 on ``dma_clk`` and 1 on ``hclk``. No chain ends on a
synchroniser's first stage. The chain order is written to a file that the
shift simulation reads.

Size
----

The plan estimated each unit's cells and put three lanes at about 49,000
cells and 8,000 flops. The table sets those figures against the
synthesised netlist of run F4 (RTL of ``5b62544``,
``build/flow/results/1_synth.v``), counted by ``make unit-sizes``
(``flow/unit_sizes.py``). Cells are logic cells with flops and clock gates
included, and without the 6,079 buffers and 7 ties that synthesis added.
Lane figures are given for lanes 0, 1 and 2.

.. list-table:: Cells by unit, run F4 synthesis
   :header-rows: 1

   * - Unit
     - Plan's estimate
     - Cells
     - Flops
   * - ``cmd_ingress``
     - 800
     - 1,035
     - 507
   * - ``top_index``
     - 2,500
     - 2,269
     - 347
   * - ``dispatcher``
     - 2,000
     - 3,253
     - 890
   * - ``block_router``
     - 1,100
     - 2,008
     - 810
   * - ``fetch_arbiter``
     - 300
     - 315
     - 69
   * - ``result_arbiter``
     - 1,500
     - 1,917
     - 603
   * - ``ahb_regs``, ``config_sync``, ``status_sync``
     - 2,000
     - 3,328 (1,188, 1,305, 835)
     - 768 (206, 324, 238)
   * - ``dma_pipe``
     - 1,200
     - 1,728
     - 864
   * - ``reset_sync``
     -
     - 3
     - 2
   * - ``lane`` (each)
     - 2,300
     - 2,763, 2,761, 2,777
     - 957
   * - ``filter_unit`` (each)
     - 3,500
     - 1,916, 1,928, 1,926
     - 39
   * - ``block_searcher`` with ``key_compare`` (each)
     - 4,800
     - 10,525, 10,432, 10,476
     - 1,657
   * - ``value_reader`` (each)
     - 1,900
     - 4,116, 4,091, 3,881
     - 593
   * - shared units
     - 11,400
     - 15,856
     - 4,860
   * - one lane
     - 12,500
     - 19,320, 19,212, 19,060
     - 3,246
   * - block
     - 48,900
     - 73,448
     - 14,598

The flat synthesis keeps the names of flops and clock gates, and a name's
unit is the RTL file that most cells under its instance prefix come from.
The gates that ABC maps have no names, so the script gives each one the
unit that most of its loads belong to. A gate that drives only ports of its
module (a lane's outputs, say) takes the unit of most of its drivers. Of
the 79,553 cells and macros, 14,668 were assigned by name, 60,323 by their
loads and 4,469 by their drivers. The other 93, buffers and ties that
touch only ports of their module, fell to the module that holds them.
``key_compare`` has no flops and is counted with the searcher. The plan's
400 cells for it are taken as part of the searcher's 4,800, since the
plan's sum of about 49,000 counts them so.

The block came to 1.5 times the plan's sum, and the lanes account for most
of it:

* ``block_searcher`` holds 1,657 flops: 672 keep the restart offsets of
  the upper search levels of the index partition and both data buffers,
  208 form the 26-byte entry register and 128 the rebuilt key.
* ``value_reader`` holds a 64-byte value register (512 of its 593 flops).
* ``dma_pipe`` is 864 flops and 864 inverters, because the ASAP7 flop that
  synthesis maps to has only an inverted output.
* ``filter_unit`` came to about half its estimate, with 39 flops.

Revisions
---------

The base revision described above is frozen and laid out. Two functional
ECOs then go onto its routed database as separate revisions, each applied
to the base and not to the other. The frozen sources stay as they are, so
that make rebuilds the base database, and each ECO is a patch that make
applies to a copy.

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - Patch
     - Patched sources
     - Sign-off configuration
     - Layout
   * - base
     -
     -
     - the repository
     - ``signoff/sst_lookup.toml``
     - ``build/flow/results/final.odb``
   * - ECO A
     - prefix lookup
     - ``eco/a/eco_a.patch``
     - ``build/eco_a``
     - ``signoff/sst_lookup_eco_a.toml``
     - ``build/eco_a/flow/results/final.odb``
   * - ECO B
     - shared-length check, B0 stepping
     - ``eco/b/eco_b.patch``
     - ``build/eco_b``
     - ``signoff/sst_lookup_eco_b.toml``
     - ``build/eco_b/flow/results/final.odb``

``make eco-a-tree`` copies ``design.json``, ``rtl/``, ``tb/``, ``models/``
and ``constraints/`` to ``build/eco_a``, applies the patch with no fuzz and
fails on any hunk that does not apply exactly. It then names the copied
files by their place in ``build/eco_a`` in the copy's ``design.json``,
because ``signoff`` reads those paths from the project root.
``make eco-a-bench`` runs the revision's design and bench checks, and
``eco-b-tree`` and ``eco-b-bench`` do the same for ECO B. Each revision's
netlist, GDS and the ECO's own synthesised netlist go under
``build/eco_NAME/flow/results`` with the names of the base flow.

The specification and interface of all three revisions stand in these
documents, with each revision's changes in its own section, and the patches
hold only RTL, the testbench and ``design.json``. We chose this because the
documents are not part of the frozen sources, a reader then finds the
command and register layouts of every revision in one place, and a patch
that touches only sources is smaller to rebase onto later base changes.

ECO A: prefix lookup
~~~~~~~~~~~~~~~~~~~~

A LOOKUP with the prefix flag set and a prefix length ``p`` of 1 to 16
(:doc:`interface`) asks for the first key of the table that begins with the
first ``p`` bytes of the command's key, called the cut key below.
``cmd_ingress`` cuts the key in its decode behind the pin flops, so that
its bytes from ``p`` on are zero and its length is ``p``, and the flag
travels with the command to the lane. From there the lookup is searched as
a full lookup of the cut key:

* the top-level search, the index partition search and the restart search
  use the full ordering, so they find the block and the restart interval in
  which the cut key would stand;
* the filter answer is ignored, because the filter holds whole keys only
  (the filter unit still runs);
* the scan passes every key below the cut key and stops at the first key at
  or above it, as a full lookup does;
* that key gives ``FOUND`` with its value when it is at least ``p`` bytes
  long and its first ``p`` bytes equal the cut key's, and ``NOT_FOUND``
  otherwise;
* the scan does not stop at the end of its interval but reads on into the
  first entry of the next one. The restart search tested that restart and
  found its key above the cut key, so the scan stops there at the latest.
  The first key of a prefix range is often such a restart key.

Keys before the prefix range in the scanned interval are below the cut key,
since every key that begins with the cut key is at or above it. They never
stop the scan. A key at or above the cut key either begins with it or lies
above the whole range, so the first key whose leading bytes differ from the
cut key's, above the range, is exactly where the ordering stops the scan.
Taken literally, a stop at the first key whose leading bytes differ would
end the scan at the interval's restart entry whenever that entry lies below
the range, and the lookup would miss every key of the range. The ordering
therefore stays the stop term of the compare-and-advance loop, and the
prefix term only selects the outcome. The advance enable is unchanged. The
prefix equality is a mask from the key length and one AND tree over the
per-byte equality of ``key_compare``, and it feeds only the registered
outcome, so ECO A uses none of the 40 ps reserve of review case R13.

The prefix equality reads the rebuilt key, so the header's length does not
reach it. A two-byte value length moves only the key delta, which the
rebuild already places, and the entry found returns its value of up to 4075
bytes as a full lookup does.

.. list-table:: Prefix lookup outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - a key of at least ``p`` bytes whose first ``p`` bytes equal the cut
       key's
     - ``FOUND`` at the first such key, with its value
   * - a key shorter than ``p``
     - never matches. One whose bytes equal the cut key's, where the cut
       key ends in zero bytes, is below the cut key and is passed
   * - keys before the range in the interval
     - passed
   * - the range starts at the next restart's key
     - ``FOUND`` at that key
   * - no key of the table begins with the cut key
     - ``NOT_FOUND`` at the first key above the range, or from the
       top-level search when the cut key is above the table's last
       separator
   * - ``p`` equal to the key length, up to 16
     - the whole key is the prefix, and the first key that begins with it
       is found

The header of a prefix lookup is that of a full lookup: the status, the
value length of the entry found, the lane and the hold. The key that was
found is not returned, and header bytes 31:8 stay zero. Returning it would
need the next restart's key kept from the restart search, 16 bytes a lane.
A table that needs the key back can store it in the value.

The engine reads one data block a lookup, so a prefix lookup finds the
first key of the range only when that key lies in the block that the full
ordering picks. This holds unless a separator ``S`` of the index partition
or the top-level index, with ``L`` the last key that it covers and ``F``
the first key after it, has ``L`` below the cut key, the cut key at or below
``S``, and ``F`` beginning with the cut key. The block's last key and
LevelDB's shortest separator (``L`` up to its first byte that differs from
``F``, with that byte raised by one and still below ``F``'s) always keep
this rule. A separator with trailing zero bytes can break it (``L`` of
``ab``, ``S`` of ``ab 00``, ``F`` of ``ab 00 01`` and the cut key
``ab 00``), and the lookup then gives ``NOT_FOUND``.

A prefix lookup may read one entry more than a full lookup, the next
restart's entry, which takes 2 or 3 cycles. In the worst format of the cycle
budget this gives 129 cycles, one over the specification's 128, and the
bench measures 129 on a block built for that case. Full lookups keep their
bound of 126 cycles. Three ways to keep 128 were tried
(record ``runs/a4_prefix_hold.rst``):

* Hold the next restart's value position from the restart search, so that
  the scan never reads that entry. In a plain Yosys and ABC mapping of the
  searcher this came to about 190 cells a lane, against about 40 for the
  scheme above.
* Let the restart search record whether the restart that it rejected last
  begins with the cut key. The scan then stops at that restart's header,
  which gives the value's offset and length, and does not rebuild its
  key. The bench measured 127 cycles in two forms of this change: one
  releases the sequencer past the interval's end, and the other adds a
  register beside ``no_more``. The ECO patch (``eco/patch.py``) then copies
  938 and 800 cells.

Each is beyond the ECO's 300 added cells for three lanes. A change that
ends the scan earlier changes the next state of the searcher's mode
register, and the patch copies that register's cone from the revision's
synthesis, reusing only the base's nets of the same function (9 to 98
cells a lane in the third form). The 129-cycle bound stays open as row
``eco_a_prefix_hold`` of ``signoff/pending``.

ECO B: shared-length check
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the B0 stepping an entry whose shared length is larger than the length
of the key before it is corrupt. The lookup ends with ``CORRUPT_BLOCK`` and
sets the sticky flags ``CORRUPT`` and ``SHARED`` (``STICKY`` bit 4). The
length of the key before a restart entry is taken as zero, since the
restart entry begins a new key. A restart entry is the first entry of every
restart interval, and every entry of an index partition is one, so a shared
length other than zero there stays ``CORRUPT_BLOCK`` as in the base
revision and now also sets ``SHARED``.

.. list-table:: Shared length of an entry that the search reads
   :header-rows: 1

   * - Entry
     - Shared length
     - Base revision and ECO A
     - ECO B
   * - restart entry of a data block, or index partition entry
     - zero
     - legal
     - legal
   * - restart entry of a data block, or index partition entry
     - other than zero
     - ``CORRUPT_BLOCK``, ``CORRUPT``
     - ``CORRUPT_BLOCK``, ``CORRUPT`` and ``SHARED``
   * - other data block entry
     - up to the previous key's length
     - legal
     - legal
   * - other data block entry
     - above the previous key's length
     - legal, the rebuilt key takes zero bytes
     - ``CORRUPT_BLOCK``, ``CORRUPT`` and ``SHARED``

The check is one more corrupt-entry check and acts like the others. It
reads the registered header and the length of the key in the rebuild
register. In a search step it acts in the cycle after the compare, and in
the scan it is loaded with the key into the rebuild register, so the
compare-and-advance loop is unchanged. Only entries that the search reads
are checked. An entry that also fails another check still sets ``SHARED``.
A restart offset at or beyond the end of entries points at no entry, so it
gives ``CORRUPT_BLOCK`` with ``CORRUPT`` alone, whatever byte lies there.
The shared length is the header's first byte with either size of value
length, and a two-byte varint moves only the key delta, so the check is the
same for both.
A filter miss decides first, as for every corrupt block, and then no flag is
set.

``SHARED`` reaches the fabric in the status snapshot with the other flags.
A reset of the fabric alone clears it, with the rest of ``STICKY``. A reset
of the core alone leaves it as it is, and an event that the core has not
yet sent in a snapshot when ``rst_n`` falls is lost with the core's other
state. Bits 7:4 of ``STICKY``, of its crossing and of the snapshot are
flops in the base layout already, so ECO B adds three flops to each searcher,
which keep the cause beside the rebuilt key, beside a search step's bad flag
and beside the status, and the gates that drive bit 4.
