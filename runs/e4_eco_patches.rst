Run E4: ECO patches derived between the two syntheses
=====================================================

Both ECOs were derived again and applied to run F4's tree database
(``10_clocked.odb`` with ``scan_chains_leaf.txt``), as in run E3, by
``make eco-a-patch`` and ``make eco-b-patch`` with ``ECO_BASE_ODB`` and
``ECO_BASE_CHAINS`` pointing at copies of those files. The checks were
``signoff run --only equiv,frozen`` on scratch copies of each revision's
configuration, whose ``odb`` is ``12_eco.odb`` and whose ``frozen.start``
is the tree database.

ECO B: undecided hash registers
-------------------------------

E3 left 69 registers undecided in ECO B::

    ERROR equiv        5 of 6 items passed, 946 s
            error registers: 69 of 14607 registers' next states are undecided:
            gen_lane[0].u_lane.u_filter.hash_q[0], ...

They are the 23 ``u_filter.hash_q`` bits of each lane. Each bit is the XOR
of about 68 key bits. The ECO changes the block searcher, which sits in
the same lane module, and ABC maps each lane module as a whole, so the
revision's synthesis builds the hash with XOR trees that share other terms
than the base's. The patch leaves the base's trees in place, and equiv
then has to prove two parity trees of different shape equal, which runs
into its conflict limit. ECO A showed the same 69 registers once its other
faults were gone.

The patch is now derived between the base's synthesis and the revision's,
and the base's synthesis with the patch in it (``1_synth_patched.v``) is
the revision's ``files.synth``. Its unchanged logic is the base's own, so
equiv compares like with like. Cells of the base's synthesis keep their
names in the database, so the patch is carried over to the database by the
driver of each net, and dead cells are swept there, repair buffers
included.

ECO A: loops and differing registers
------------------------------------

In E3 ``files.synth`` was the revision's own synthesis, and ECO A failed
equiv on 11 registers with 4 loops. ``eco/patch.py`` now
checks the patched netlist for loops and compares it with the revision at
every endpoint by random simulation before it writes anything. On E3's
derivation that check showed the causes:

* A loop through ``eco_a_gate_154`` (AO21) and ``eco_a_gate_158`` (AND2).
  A copied gate listed its output as a candidate for later rectifying
  gates before its own inputs were resolved, so a gate in its own input
  cone took it. The outputs are now listed once the inputs are in.
* Seven ``high_offset`` bits of lane 1 differed. The alignment could move
  inputs of a base gate for one endpoint after another endpoint had taken
  that gate's output with its old function, and it compared the old words
  of nets behind a changed gate. A net that the patch uses is now held, a
  gate with a held net behind it is not changed, and nets behind a changed
  gate are no longer reused. The check then passed.
* ``stop_status_q`` and ``high_offset`` changes showed in 0 to 2 of the
  8,192 simulated vectors, so any near-constant net passed for the right
  one. The simulation now runs 65,536 vectors, in which the ``high_offset``
  changes show in 10 to 22, and two more changed endpoints of ECO A were
  found (308 before, 310 now).

Patch size
----------

The lanes' ``high_offset`` registers took 90 cells for 36 registers,
because synthesis had folded the new condition into each bit. The patch now first looks for a base net, in the cone of a
changed endpoint, whose loads can all move to one or two new gates so that
every endpoint behind it takes the revision's function. For each lane's
``high_offset`` this is the update select, gated with the prefix flag
(5 cells for 36 registers). The rest of ECO A is the prefix compare in
each lane's searcher (about 47 cells a lane) and the prefix decode in
``cmd_ingress``.

Such a move rests on the simulated words alone. A first version also
took it for a single endpoint. In ECO B it then moved the loads of three
nets to existing nets, which passed the simulation but changed
``key_bad_q`` and ``bad_q`` of each lane, and equiv against the revision's
own synthesis showed those 6 registers. A move must now serve at least two
endpoints whose change shows in the words.

Because the sign-off's ``files.synth`` now carries the patch, equiv no
longer compares the layout with an independent synthesis of the revision.
To cover that, the patched synthesis was itself checked against the
revision's own synthesis with the same ``equiv`` check (a scratch
configuration with ``synth`` the revision's ``1_synth.v`` and ``odb`` a
database read from ``1_synth_patched.v``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO B, E3
     - ECO B, E4
     - ECO A, E3
     - ECO A, E4
   * - cells added (``frozen``)
     - 95
     - 92
     - 337
     - 273
   * - of which patch, new flops, repair
     - 80, 9, 6
     - 76, 9, 7
     - 304, 13, 20
     - 240, 13, 20
   * - cells removed, resized, moved
     - 3, 0, 0
     - 3, 0, 0
     - 102, 0, 0
     - 73, 0, 0
   * - ``equiv``
     - 69 undecided, 946 s
     - 6 of 6, 108 s
     - 11 registers differ, 4 loops
     - 6 of 6, 127 s
   * - ``equiv`` against the revision's own synthesis
     - as above
     - 69 undecided (420 s), nothing else
     - as above
     - 69 undecided (412 s), nothing else
   * - ``frozen``
     - 9 of 9
     - 9 of 9
     - 9 of 9
     - 9 of 9
   * - ``structure``, ``size``
     - not run
     - pass, pass
     - not run
     - pass, pass
   * - scan shift (``tests/scan_shift`` on ``12_eco.odb``)
     - pass
     - pass, 14,607 flops
     - pass
     - pass, 14,611 flops

The ECO A patch consists of 13 flops, the prefix compare of the three
searchers (142 cells), the prefix decode and the key length in
``cmd_ingress`` (67), the prefix flag into the lane command (13) and the
filter pass term (13), and the ``high_offset`` selects (5). Repair added 6
buffers for slew and 14 hold buffers on the patch's nets. The patch's
setup and hold after ``apply.tcl`` (placement parasitics): clk setup
+39.2 ps, hold +3.4 ps.

``rtl`` on ECO A first failed on 4 registers that the base configuration
lists under ``[[retimed]]`` (flops of the fetch request that synthesis ties
high), because the ECO configurations lacked that entry::

    FAIL  rtl          5 of 6 items passed, 635 s
            note: 4 registers of the RTL have no partner: fetch_req_data[131],
            gen_lane[2].u_lane.wait_id[3], fetch_req_data[66], gen_lane[1].u_lane.wait_id[2]

The base's tree database passes ``rtl`` with it (7 of 7, 1,216 s), and
both ECO configurations now carry the same entry. ECO A then passed::

    PASS  rtl          7 of 7 items passed, 2067 s
            note: not a full proof: 140 of 47820 compare points rest on 20000 random cycles
            (gen_lane[0].u_lane.u_filter.hash_q[0], ...)

The base leaves 138 points of 47,781 to the random cycles.

Not run: the layouts on a routed base, the final stage, GDS and the rest
of the revisions' sign-off, and ``rtl`` on ECO B.
