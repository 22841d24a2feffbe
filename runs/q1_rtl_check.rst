Run Q1: the rtl check on run F2's netlist
==========================================

Run F2's sign-off failed the rtl check on four registers. We ran the check
alone on F2's synthesized netlist and final database, from a copy of
``signoff/sst_lookup.toml`` whose ``[files]`` point at them, on one thread.

Tool lines, before the change::

    FAIL  rtl          5 of 6 items passed, 260 s
            fail registers: 4 of 13791 registers' next states differ from the RTL: u_block_router.out_lane_q[1], u_block_router.out_lane_q[2], u_fetch_arbiter.fetch_data[2], u_fetch_arbiter.fetch_data[3]
            note: 4 registers of the RTL have no partner: fetch_req_data[131], gen_lane[2].u_lane.wait_id[3], fetch_req_data[66], gen_lane[1].u_lane.wait_id[2]

Cause
-----

The four registers were not merged with others. They are destination
bits of a request id in ``lane.sv``, which every fetch loads from
``4 * LANE_ID + buffer``:

* ``fetch_req_data[66]`` and ``[131]`` are bit 2 of lane 1's and bit 3 of
  lane 2's ``fetch_data``;
* ``wait_id[2]`` of lane 1 and ``wait_id[3]`` of lane 2 are the same bits
  of buffer 0's request id.

These bits are 1 at every load (4 to 7 in lane 1, 8 to 11 in lane 2), and
the request fields have no reset, so Yosys replaced each register by a
tie-high cell (``TIEHIx1`` through a buffer in ``1_synth.v``). The check
starts RTL registers at 0, so in its first cycle the RTL and the netlist
disagree, and the arbiter's output register and the router's lane match,
which read these bits, differ through them. The constant-0 bits of the
same fields match the check's start and pass.

In every state reached after a core reset the bits are 1 wherever they
are read, because ``fetch_valid`` and ``wait_valid`` clear in reset and
rise only in the cycle that loads them. We proved this for each lane with
a small SymbiYosys run on ``lane.sv`` (submodules cut out, clock gates as
enables): ``fetch_valid`` implies ``fetch_data[4:2] == LANE_ID``, and
``wait_valid[k]`` implies ``wait_id[k][4:0] == 4 * LANE_ID + k``, by
k-induction at depth 2 for lanes 0, 1 and 2. The same run fails at step 4
when the expected lane is off by one.

Fix
---

The netlist is correct, so F2's netlist stays and the registers are listed
under ``[[retimed]]`` in ``signoff/sst_lookup.toml`` with that reason.
With the entry::

    PASS  rtl          7 of 7 items passed, 597 s
            note: behind [[retimed]], and never changed in the random cycles: u_fetch_arbiter.fetch_data[2], u_fetch_arbiter.fetch_data[3]
            note: not a full proof: 123 of 45117 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - Configuration
     - rtl check
     - registers that differ
   * - without the entry
     - FAIL
     - 4 of 13,791
   * - with ``[[retimed]]``
     - PASS
     - 0

Not checked
-----------

The random cycles of the check never moved the arbiter's bits 2 and 3, so
for them the check rests on the reason and on the induction above, not on
simulation. The RTL still holds these constant bits in registers. Forming
the destination from ``LANE_ID`` and the buffer number, and keeping only
each buffer's sequence bits and the request's buffer number in registers,
would make the entry unneeded. It needs a new synthesis, so it waits for
the next RTL change, and the entry must then be removed.
