Record A4: the 128-cycle bound for ECO A's prefix lookups
==========================================================

Row ``eco_a_prefix_hold``: in the worst format a prefix lookup holds its
lane for 129 cycles (``FIGURE prefix_hold_max 129``), one over the
specification's 128, because it may read the next restart's entry after
the interval. Full lookups stay at 126. This record holds the three
attempts at 128. Each is an RTL change of the searcher that the bench
measured, and each was costed against the ECO's goal of 300 added cells.
None went into the revision. They were run on the sources and
synthesis of this record's commit; no layout was made of any of them.

How each attempt was measured
-----------------------------

- Bench: ``signoff run signoff/sst_lookup_eco_a.toml --only
  lock,design,bench`` on the ECO A tree (``make eco-a-tree``) with the
  attempt's patch applied over it. The attempt's bench is the
  revision's bench with ``PREFIX_HOLD_LIMIT`` at 128.
- Cells: the revision's synthesis of that tree (the ORFS synthesis of
  ``make eco-a-synth``), then the two steps that come before the ECO
  stage. Those steps are the flattening and ``eco/patch.py`` against the
  base's synthesis and the base's final database.
  ``ECO cells_added`` is the figure that the revision's ``frozen`` goal
  counts, before the repair stage adds its own cells. The committed
  patch gives 253 there; run A3 ended at 263.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - bench ``prefix_hold_max``
     - ``ECO cells_added`` (goal 300)
   * - 1, the specification's first estimate (``1315623``)
     - the restart search keeps the next restart's value offset and
       length, so that the scan never reads that entry
     - not built
     - about 190 cells a lane in a plain Yosys and ABC mapping of the
       searcher, against about 40 for the committed scheme; not put
       through ``eco/patch.py``
   * - 2, ``a4_prefix_stop_sequencer.patch``
     - the walk records whether the restart that it rejected last begins
       with the cut key (``next_hit_q``, from the compare's per-byte
       equality with the late bytes 14 and 15 in place). The scan then
       reads that restart's entry past the interval's end (the
       sequencer's hold is released) and stops at its header, loading
       the value's offset and length there. The key is not rebuilt.
     - 127
     - 938 (16 flops); the cones of ``done`` (71 to 76 cells a lane),
       ``seq_addr[7]`` (up to 77) and ``next_hit_q`` (63 to 81)
   * - 3, ``a4_prefix_stop_register.patch``
     - as 2, but the sequencer's logic is left as it is. The interval's
       end sets ``no_more`` only when the flag is clear, and a new
       register (``hit_beyond_q``) marks the next restart's header
     - 127
     - 800 (19 flops); the cones of ``hit_beyond_q`` (121 to 166 cells a
       lane, the end-of-interval compare built again) and ``mode[0]`` (9
       to 98)

Both forms of the stop passed all 17 bench items, with ``lane_hold_max``
126 and ``lookup_mps`` 23.56, as the revision. The second form was also
built with the compare's plain byte equality in place of the late bytes.
The bench's new case of restarts at bytes 14 and 15 (below) then failed:
tag 105, a 15-byte cut key at a restart at byte 15, expected ``FOUND`` and
got ``NOT_FOUND``.

What limits it
--------------

The committed scheme changes only which status the scan's stop takes
(``stop_status_q``), and ``eco/patch.py`` copies the prefix match's cone,
41 to 53 cells a lane. A stop one entry earlier changes when the scan
ends: the next state of the searcher's ``mode`` register, the key
register's clock-gate enable and, in the second form, the sequencer's
registers and the ``done`` pulse. The patch copies each changed
register's fan-in cone from the revision's synthesis and reuses a base
net only where one has the same function. The revision's synthesis
builds those cones anew (the end-of-interval compare, for one), so
few base nets serve. Both forms need about three times the cells that
the ECO allows before the repair stage adds its own.

What changed in the revision
----------------------------

The revision's bench keeps the new directed case. It is a block of
two-entry intervals whose restarts hold 16-byte keys at bytes 15 and 14
of a word in turn. Fifteen-byte cut keys are found at seven such
restarts, and seven that differ from them in byte 14 alone give
``NOT_FOUND``. ``make eco-a-bench`` passes with it (17 items,
``prefix_hold_max`` 129). The revision's RTL is unchanged.

Files
-----

- ``a4_prefix_stop_sequencer.patch`` and ``a4_prefix_stop_register.patch``:
  the two forms as patches over the ECO A tree (``patch -d build/eco_a
  -p1`` after ``make eco-a-tree``). Each holds the searcher, the compare
  (a per-byte equality output with the late bytes) and the bench's limit
  of 128.
