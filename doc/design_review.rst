Design review
=============

The plan was reviewed before design work by working concrete cases through
it. The table keeps each fault that a case showed, its severity, the fix
now in the specification, and the bench run or script that covers it. Bench
runs are named by their plusargs (``test=NAME``) in ``design.json``. A run
listed here covers the case only once it passes; ``tb/pending`` and
``signoff/pending`` list what does not yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An entry that starts at byte 14 of a word with a 16-byte unshared
       key ends in a third word, so a two-word window rebuilds a wrong last
       byte.
     - high
     - A three-word window, with three reads an entry in the budget.
     - ``test=review``: entries at bytes 14 and 15 of a word in an index
       partition and a data block
   * - R2
     - Small entries give 341 restarts (314 in our format) in an index
       partition and 60 in a
       data block, so 5-cycle steps take 133 cycles a lookup.
     - high
     - Budget from the worst legal format with 4-cycle steps, a cache of
       every eighth restart offset and the filter test overlapped
       (126 cycles). A data block keeps one restart interval, so short
       intervals cannot combine with a long scan.
     - ``test=workload``: worst-format blocks, ``lane_hold_max`` at most
       128, and the goal ``bench_lookup_mps`` of 19.9 or more
   * - R3
     - A lookup right behind a LOAD_INDEX of its table searches before the
       separators are written, and a block write collides with a search
       read.
     - high
     - LOAD_INDEX waits for every earlier command, loads while no search
       runs, and holds the commands behind it.
     - ``test=index``
   * - R4
     - Fully registered handshakes send a result beat twice or drop one,
       and an AHB-Lite read can't be answered in time.
     - high
     - Register slices whose load enable is the ready input, and the
       address phase drives ``ahb_hreadyout``.
     - ``test=backpressure``, ``test=ahb``
   * - R5
     - Toggle crossings miss events one core cycle apart and tear a
       configuration word written twice in quick succession.
     - medium
     - Four-phase request and acknowledge with held registers, OR of
       sticky events, and descriptor writes that wait while a transfer is
       pending.
     - ``test=corrupt`` (back-to-back aborts on two lanes), ``test=ahb``
   * - R6
     - A reset of one side leaves the crossing in a state that depends on
       how many transfers came before.
     - medium
     - The handshake restarts from idle when either side leaves reset, and
       the fabric resends its descriptors.
     - ``test=reset_core``, ``test=reset_fabric``
   * - R7
     - The first AHB-Lite transfer after ``hresetn`` is lost behind a
       synchroniser.
     - high
     - ``hresetn`` is a synchronous reset taken directly, and
       ``ahb_hreadyout`` is high in reset.
     - ``test=ahb``
   * - R8
     - After a core reset an old block arrives with the destination of a
       new request and is stored under the new handle.
     - high
     - An 8-bit request id with a sequence field, and blocks that nobody
       waits for are discarded. See also case S1.
     - ``test=reset_core``
   * - R9
     - A flagged block, or one with ``blk_tlast`` early, is stored and
       reused.
     - medium
     - Such a block leaves its buffer invalid and completes the lookup with
       ``BLOCK_ERROR``.
     - ``test=corrupt``
   * - R10
     - Four lanes with four buffers each and the index load need 17
       destinations, more than a 4-bit field.
     - low
     - A 5-bit destination in the 8-bit request id.
     - request id layout in :doc:`interface`, and ``tests/lanes/run.sh 4``
       (``make bench-lanes``), which runs the workload, index and review
       runs with ``LANES`` at 4
   * - R11
     - A lookup whose lane is busy goes to another lane, which evicts and
       refetches, and throughput falls far below the target.
     - medium
     - A partition is resident in one lane at most, and each lane has a
       next-command register.
     - ``test=workload``, ``test=review``
   * - R12
     - At two lanes the column stack does not fit the core height, and at
       four the slices are wider than the core.
     - medium
     - The floorplan is derived for the chosen ``LANES`` before RTL freeze.
     - ``tests/floorplan_check``, and a placed run at the chosen count
   * - R13
     - The later prefix stop adds a gate to the compare-and-advance loop
       on a frozen clock tree with no slack left.
     - medium
     - The base holds that loop to 40 ps of setup slack at SS.
     - the loop's path report in the final stage's log, with the routed
       figure (+221.3 ps at SS in run F2) in ``runs/f2_second_pass.rst``
   * - R14
     - Columns fill the core width and a 2 um margin makes the die 1.98
       to 1.
     - low
     - The die is 2 to 1 and the core is derived inside it.
     - the ``die_aspect`` goal and ``tests/floorplan_check``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset restarts the sequence field, so a block fetched before
       the reset can match a new request with the same id and be stored as
       the wrong partition.
     - high
     - Upstream drops every outstanding request and partly sent block
       while ``rst_n`` is low, as the interface now requires.
     - ``test=reset_core``, whose upstream model keeps that rule; the rule
       itself is outside the block and no run shows a breach
   * - S2
     - A lookup that misses residency waits for ever while resident
       lookups keep every lane's next-command register full.
     - high
     - The least recently used lane is reserved for the oldest held miss.
     - ``test=review``
   * - S3
     - A flagged or interrupted LOAD_INDEX leaves a mixture of old and new
       separators in use.
     - high
     - A loaded bit per table, cleared at reset, at a descriptor change and
       when a LOAD_INDEX starts, and set after an error-free last beat.
       Lookups in a table without it complete with ``NOT_LOADED``.
     - ``test=index``, ``test=reset_core``
   * - S4
     - A command taken in the first cycles after a core reset searches
       empty descriptors.
     - medium
     - ``cmd_ready`` stays low until the first configuration transfer
       after the reset.
     - ``test=reset_core``
   * - S5
     - A legal data block with a 200-byte value (length varint ``C8 01``)
       gives ``CORRUPT_BLOCK`` for that key and for every key that the scan
       reaches past it. The requirement makes values of up to 64 bytes the
       condition of the 128-cycle bound, not a limit on what a table
       stores. The change meets three more cases: a long packet holds the
       result port and delays other lanes past 128 cycles, a handle can
       name a block over 4 KB, and an entry at byte 13 with a two-byte
       varint and a 16-byte key ends in a third word.
     - medium
     - The searcher decodes value-length varints of one and two bytes, and
       a varint of three bytes or more is corrupt. A value over 64 bytes
       streams from its data buffer after the header, in as many beats as
       it needs (packets of 1 to 129 beats), with its length in header
       bytes 3 and 5. The bound and the throughput are stated for traffic
       of values of up to 64 bytes, with the delay a long packet causes. A
       handle size field of 4096 or more stays corrupt before any fetch,
       and the read count follows the decoded header length.
     - ``test=long_values``: values of 65, 200, 1,000, 4,000 and 4,075
       bytes, scans past long values, two-byte varints of short values,
       three-byte varints, a block over 4 KB, entries at bytes 13 to 15
       with two-byte varints in scans and at restarts, and mixed traffic
       on three lanes; ``test=corrupt`` (a value length of 65 over the
       entries behind it); ``test=workload`` for the bound
   * - S6
     - Separators stored without their length make the key ``ab 00``
       compare equal to the separator ``ab``, so the lookup picks the wrong
       partition.
     - medium
     - The handle word carries the separator's length and the top-level
       compare uses both lengths.
     - ``test=index``

After run F2
------------

Run F2's port paths showed one more fault once the block had been placed
and routed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Run F2's worst setup path at SS (-30.6 ps) starts at
       ``blk_tdest[0]``. After its 530 ps input budget it runs through the
       request id match to ``out_lane_q[2]``, 156.8 um from the pin. Every
       ``blk_*`` and ``cmd_*`` input has logic before its first register,
       and ``res_tready`` runs back through the lane ready to lane 0.
     - high
     - Pin registers with no logic in front on every ``blk_*`` and
       ``cmd_*`` input, with the id match and the command decode a cycle
       later. ``res_tready`` reaches only flops, and a skid register beside
       the result output register keeps the port at one beat a cycle.
     - ``test=backpressure`` (``res_tready`` from 0 to 100 percent with
       long stalls, gaps in the block stream and the commands),
       ``test=workload`` (``res_tready`` high, ``bench_lookup_mps``),
       ``test=random`` (blocks that nobody waits for), ``test=reset_core``
       (``cmd_ready`` and ``blk_tready`` low in reset), and
       ``make port-paths`` in run P5
