Interface
=========

This document gives what is seen at the ports and registers of
``sst_lookup``. The table format, the hash and the lookup procedure are in
:doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Clock
     - Budget outside
   * - commands
     - north
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[191:0]``
     - ``clk``
     - 640 ps
   * - results (AXI4-Stream)
     - north
     - ``res_tvalid``, ``res_tready``, ``res_tdata[255:0]``,
       ``res_tkeep[31:0]``, ``res_tlast``
     - ``clk``
     - 590 ps
   * - AHB-Lite slave
     - north
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``,
       ``ahb_hresp``
     - ``hclk``
     - 1.25 ns
   * - block stream (AXI4-Stream)
     - south
     - ``blk_tvalid``, ``blk_tready``, ``blk_tdata[255:0]``,
       ``blk_tdest[7:0]``, ``blk_tuser``, ``blk_tlast``
     - ``clk``
     - 530 ps
   * - fetch requests
     - south
     - ``fetch_valid``, ``fetch_ready``, ``fetch_data[63:0]``
     - ``clk``
     - 470 ps
   * - through bus
     - west in, east out
     - ``dma_in[287:0]``, ``dma_out[287:0]``
     - ``dma_clk``
     - 400 ps in, 450 ps out
   * - scan
     - south
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - each chain's clock
     - 30% of the period
   * - clocks and resets
     - north (``dma_clk`` west)
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``dma_clk``
     -
     - ``hresetn`` 1.25 ns

Every input is registered at the boundary and every output comes from a
register. A ready input may drive the load enable of its output register.
A beat moves on a valid/ready port in a cycle where both are high. Once a
valid is high it stays high, with its data unchanged, until the beat
moves.

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Register at the pins
     - Logic between pin and register
   * - commands
     - ``cmd_valid`` and ``cmd_data`` into the pin flops of
       ``cmd_ingress``, ``cmd_ready`` from a flop
     - none
   * - block stream
     - every ``blk_*`` input into the pin flops of ``block_router``,
       ``blk_tready`` from a flop
     - none
   * - results
     - every ``res_*`` output from the output register of
       ``result_arbiter``
     - ``res_tready`` reaches only flops: the enables of the output and
       skid registers, their valid flags and the completion count
   * - fetch requests
     - every ``fetch_*`` output from the output register of
       ``fetch_arbiter``
     - ``fetch_ready`` reaches only the flop of ``fetch_valid``
   * - through bus
     - ``dma_in`` into the first stage, ``dma_out`` from the third
     - none
   * - AHB-Lite
     - the address-phase register, ``ahb_hreadyout`` and the read data
       register, ``ahb_hrdata`` from a flop
     - address decode, the read select and the descriptor write

The pin flops of the command and block stream ports take the pins
directly, with no reset, and are loaded through a clock gate. They hold a
beat that cannot move on, and a skid register and an output register
follow them, so each port still moves one beat a cycle with its ready
taken from a flop. A command is decoded, and a block's request id is
matched, in the cycle after the pin flops take the beat. The ready output
is lowered a cycle ahead whenever the skid register and the pin flops
could both be full.

The result port moves one beat a cycle within a packet. The next packet is
granted in the cycle after a packet's last beat is taken, so
``res_tvalid`` can be low for one cycle between packets. A skid register
stands beside the output register, and the lanes and the control path are
stalled only while the skid register is full, so ``res_tready`` reaches
neither them nor the arbiter's grant. A beat taken in a cycle where the
output register is held goes into the skid register, and the output
register takes it the next time ``res_tready`` is high. The fetch port
still takes a request only into an empty output register and sends at most
one request in two cycles.

The AHB-Lite inputs keep their logic because a read takes no wait state.
The read data must be selected by the address phase and registered at its
end, and a read right behind a descriptor write returns the value written
in the data phase of that same cycle. These paths stay inside the shared
channel and run on the 400 MHz fabric clock.

Commands
--------

.. list-table:: ``cmd_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - key, byte ``i`` in bits ``8i+7:8i``, byte 0 first in key order.
       Bytes at and beyond the key length are ignored. A LOAD_INDEX
       carries the top-level index block's byte offset in bits 39:0 and
       ignores bits 127:40.
   * - 132:128
     - key length, 1 to 16 (ignored by LOAD_INDEX)
   * - 135:133
     - table, 0 to 7
   * - 151:136
     - tag, returned with the result
   * - 153:152
     - opcode: 0 LOOKUP, 1 LOAD_INDEX
   * - 154
     - prefix flag in ECO A, reserved in the base revision and ECO B
   * - 159:155
     - prefix length in ECO A, reserved in the base revision and ECO B
   * - 191:160
     - reserved, must be zero

A command with an opcode of 2 or 3, a reserved bit set, or a LOOKUP with a
key length of 0 or over 16, or a LOAD_INDEX of a table whose count is
zero, completes with ``BAD_COMMAND`` and sets the sticky flag
``BAD_COMMAND``. Reserved bits must be zero, so a prefix command of ECO A
sent to the base revision or to ECO B is a ``BAD_COMMAND``. ECO A's rules
for bits 159:154 are under `Revisions`_. A lookup takes its table's base
and count when the top index accepts it. ``cmd_ready`` is low in a core
reset, from the third ``clk`` edge after ``rst_n`` falls (:doc:`spec`,
Resets), and afterwards until the first configuration transfer has
arrived.

Results
-------

Each command gives exactly one result packet. The first beat is the
header. A ``FOUND`` result with a value of ``n`` bytes adds ``ceil(n/32)``
value beats, and every other result is the header alone. A value can take
up to 4075 bytes of a 4 KB block, so a packet is 1 to 129 beats. Values of
up to 64 bytes give packets of at most three beats.

.. list-table:: Header beat
   :header-rows: 1

   * - Bytes
     - Field
   * - 1:0
     - tag
   * - 2
     - status (below), in bits 3:0, upper bits zero
   * - 3
     - value length in bytes, bits 7:0 (zero unless ``FOUND``)
   * - 4
     - lane that ran the lookup, ``0xff`` for results that no lane produced
   * - 5
     - value length in bytes, bits 15:8 (zero unless ``FOUND``)
   * - 7:6
     - cycles the lookup held its lane, 65535 for a longer hold, zero for
       results that no lane produced
   * - 31:8
     - zero

The header beat has ``res_tkeep`` of ``0x000000ff``. Value beat ``b``
carries value bytes ``32b`` to ``32b+31``, byte ``k`` of the beat in bits
``8k+7:8k``. Its ``res_tkeep`` marks the value bytes present, and bytes
past the value are zero. ``res_tlast`` marks the packet's last beat.

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``FOUND``
     - the key is in the table, and the value follows
   * - 1
     - ``NOT_FOUND``
     - the key is not in the table
   * - 2
     - ``BAD_COMMAND``
     - bad opcode, reserved bit, key length, or LOAD_INDEX of an empty
       table
   * - 3
     - ``CORRUPT_BLOCK``
     - the search met a malformed block
   * - 4
     - ``BLOCK_ERROR``
     - a block the lookup or index load waited for came flagged or with
       its last beat misplaced
   * - 5
     - ``INDEX_LOADED``
     - a LOAD_INDEX completed
   * - 6
     - ``NOT_LOADED``
     - the table's top-level index is not loaded

Results leave in completion order, and the tag identifies them. The result
arbiter takes whole packets in round robin from the lanes and the control
path (``top_index``), so beats of two packets never interleave. The order
of two results that complete in the same cycle is free. Results of one lane
leave in the order that it ran the lookups, so the lane results of
lookups in one partition leave in command order.

A packet keeps the port from its header to its last beat. The value beats
of a value over 64 bytes stream from the lane's 128-bit data buffer, and
``res_tvalid`` may be low between them. Results of other lanes wait behind
such a packet until its last beat has moved, which is at least one cycle a
beat and a few hundred cycles for a 4 KB value, plus every cycle with
``res_tready`` low. The bound on the hold is given in :doc:`spec`, Cycle
budget.

Fetch requests
--------------

.. list-table:: ``fetch_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - request id
   * - 10:8
     - table
   * - 11
     - 1 for a top-level index block
   * - 23:12
     - size less one: bytes for a partition or data block, entries for a
       top-level index block
   * - 63:24
     - byte offset in the table file

.. list-table:: Request id
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - destination: ``4 * lane + buffer`` (buffer 0 filter, 1 index
       partition, 2 and 3 data buffers), or 31 for the top-level index
   * - 7:5
     - sequence, stepped at each request to that destination

Upstream answers each request with one block on the block stream, in any
order, with ``blk_tdest`` equal to the request id.

Block stream
------------

Beat ``n`` of a block carries block bytes ``32n`` to ``32n+31``, byte
``k`` in bits ``8k+7:8k``. A block of ``s`` bytes is ``ceil(s/32)`` beats
and ``blk_tlast`` marks its last beat. Bytes past the block's end are
ignored. ``blk_tuser`` on any beat flags the whole block as bad.

The router takes a block's destination from its first beat. A block whose
``blk_tdest`` no lane or index load is waiting for is accepted and
discarded, as are the remaining beats of a block whose waiter has stopped
waiting. A lane waits for a request id from the cycle its request is sent
until the block's last beat, the error that ends the wait, or a reset. A
lane waits for both blocks of a claim, a bad one too, before it completes
the lookup with ``BLOCK_ERROR``.

A block that ends early (``blk_tlast`` before the beat that its size
gives) or late (no ``blk_tlast`` on that beat) fails with
``BLOCK_ERROR``. Beats that follow a late block's expected end, up to its
``blk_tlast``, are discarded.

``blk_tready`` is low in a core reset, from the third ``clk`` edge after
``rst_n`` falls (:doc:`spec`, Resets). While ``rst_n`` is low, upstream
must drop every request that was outstanding when it fell or was taken
since, and any partly sent block. A block sent after the reset for a
request from before it would otherwise be taken for a new request with the
same id.

The stream runs at full rate into the filter and the top-level index, and
at half rate into a 128-bit buffer.

Through bus
-----------

``dma_out`` equals ``dma_in`` delayed by exactly three ``dma_clk`` cycles.

AHB-Lite registers
------------------

The slave takes word transfers (``ahb_hsize`` of 2) at word addresses. A
transfer of another size, or to an address that no register has, reads
zero and writes nothing. ``ahb_hresp`` is always OKAY. A read takes no
wait state. A descriptor write waits with ``ahb_hreadyout`` low while a
configuration transfer is pending. ``ahb_hreadyout`` is high in reset, and
the slave takes a transfer in the first cycle after ``hresetn`` rises.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - read
     - ``0x534c4501``
     - constant
   * - ``0x004``
     - ``LANES``
     - read
     - ``LANES``
     - number of lanes
   * - ``0x008``
     - ``CONFIG_STATUS``
     - read
     - 0
     - bit 0: a configuration transfer is pending. A read right behind a
       descriptor write shows it set. Otherwise it is zero while the core
       is in reset, so that descriptor writes do not wait for the whole
       reset. Bit 1: the core holds a configuration sent since it or the
       fabric last left reset.
   * - ``0x00c``
     - ``STICKY``
     - read, write one to clear
     - 0
     - bit 0 ``CORRUPT``, bit 1 ``BLOCK_ERROR``, bit 2 ``BAD_COMMAND``,
       bit 3 ``INDEX_ERROR``, bit 4 ``SHARED`` in ECO B, other bits up to
       7 spare and zero
   * - ``0x010``
     - ``LOOKUPS``
     - read
     - 0
     - results sent, of every status, modulo 2^32
   * - ``0x014``
     - ``FOUND``
     - read
     - 0
     - ``FOUND`` results sent, modulo 2^32
   * - ``0x100 + 4t``
     - ``TABLE_DESC[t]``, ``t`` 0 to 7
     - read and write
     - 0
     - bits 8:0 base slot, bits 25:16 count of separators (0 to 512);
       other bits read zero

Each write to a ``TABLE_DESC`` register starts a transfer of all eight
descriptors to the core when its data phase completes. A ``STICKY`` write
clears the bits written as one, and a bit that a snapshot sets in the same
cycle stays set. ``LOOKUPS`` and ``FOUND`` follow the core's counters and
are cleared by a core reset (the next snapshot reports zero) and by a
fabric reset. At the rated clocks a result is counted in them at most
17 ``hclk`` cycles after its last beat leaves the result port, and a read
whose address phase starts after that returns it. The core counts the
result two ``clk`` cycles after the beat. When a snapshot is taken at that
edge, the count waits for the four-phase handshake of that snapshot in
``status_sync`` and for the next request. These are five crossings, three
to ``hclk`` and two to ``clk``, each taken as one cycle of the sending
clock and three of the receiving clock (to the first edge, the second
synchroniser flop and the register that acts). The bound is
``2 Tc + 3 (Tc + 3 Th) + 2 (Th + 3 Tc) = 11 Tc + 11 Th``, 40.4 ns or 16.2
``hclk`` cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - results of several lanes ready together
     - whole packets in round robin; the order is free
   * - a long value's packet while other lanes have results
     - the packet keeps the port to its last beat, and the other results
       follow it in round robin
   * - fetch requests of several lanes and the top index ready together
     - granted one at a time in round robin, starting from the port after
       the one granted last (lane 0 to lane ``LANES - 1``, then the top
       index). After reset lane 0 comes first.
   * - two lookups for one partition
     - both run in the lane that holds it, in dispatch order; results in
       completion order
   * - LOAD_INDEX behind lookups
     - waits until the result arbiter has taken the last beat of every
       earlier command's result (:doc:`spec`, Index load)
   * - lookups behind a LOAD_INDEX
     - wait until it completes, and search the new separators
   * - a block that nobody waits for
     - accepted and discarded
   * - an AHB-Lite descriptor write while a transfer is pending
     - waits with ``ahb_hreadyout`` low until the transfer completes, then
       starts another
   * - a read of ``LOOKUPS``, ``FOUND`` or ``STICKY`` while they change
     - returns the value before or after the update, never a mix
   * - a ``STICKY`` clear in the cycle a snapshot sets the same bit
     - the bit stays set
   * - a lookup in a table whose descriptor changes
     - a lookup already past the top-level search completes in its old
       partition; later lookups see ``NOT_LOADED`` until a LOAD_INDEX
   * - a LOAD_INDEX whose table's descriptor changes while it runs
     - the LOAD_INDEX takes its table's descriptor when the top index
       accepts it. If the descriptor changes after that, the load completes
       with ``INDEX_LOADED`` and leaves the table not loaded

Revisions
---------

The base revision and two ECO revisions share these ports and registers.
ECO A adds the prefix lookup to the command field. ECO B adds a flag to
``STICKY`` and reports an entry whose shared length is too large as
``CORRUPT_BLOCK`` (:doc:`spec`, Revisions). Nothing else differs at the
ports.

ECO A
~~~~~

Bit 154 of ``cmd_data`` is the prefix flag and bits 159:155 the prefix
length. A prefix lookup reports the first key of the table that begins with
the first ``prefix length`` bytes of its key (:doc:`spec`, Revisions). Key
bytes from the prefix length on are ignored.

.. list-table:: Commands with bits 159:154
   :header-rows: 1

   * - Prefix flag
     - Prefix length
     - Command
     - Outcome
   * - 0
     - 0
     - any
     - as in the base revision
   * - 0
     - 1 to 31
     - any
     - ``BAD_COMMAND``
   * - 1
     - 0
     - LOOKUP
     - ``BAD_COMMAND``
   * - 1
     - 1 to the key length
     - LOOKUP with a key length of 1 to 16
     - prefix lookup
   * - 1
     - above the key length, which includes 17 to 31
     - LOOKUP
     - ``BAD_COMMAND``
   * - 1
     - any
     - LOAD_INDEX
     - ``BAD_COMMAND``

A ``BAD_COMMAND`` sets the sticky flag ``BAD_COMMAND``, as in the base
revision, and bits 191:160 stay reserved. A prefix lookup gives one of the
statuses of a full lookup. Its header is that of a full lookup, with the
value length of the entry found in bytes 3 and 5, and the key found is not
returned. The prefix fields are checked in the decode behind the command
pin flops, so ``cmd_ready`` and the port timing are as in the base
revision. A lane
holds a prefix lookup for at most 129 cycles with its blocks resident and
values of up to 64 bytes, one more than a full lookup.

ECO B
~~~~~

``STICKY`` bit 4 is ``SHARED``. It is set, with ``CORRUPT``, when a lookup
ends with ``CORRUPT_BLOCK`` at an entry whose shared length is larger than
the length of the key before it (zero at a restart entry). It is read and
cleared by writing one like the other bits, and a bit that a snapshot sets
in the cycle of the clear stays set. A fabric reset clears it and a core
reset leaves it. Bits 7:5 stay spare and zero.
