Run F10: the slew stage on the ECO stage's routed database, and its sign-off
===========================================================================

Run F10 took run F9's ``12_eco.odb`` (RTL of ``5b62544``, ECO stage of
flow ``99aff99``) through the new slew stage of ``bb34cbe`` and the final
stage, and signed off the result. Nothing before the slew stage ran again:
the stamps of every earlier stage matched.

What F9 left
------------

F9's sign-off had 14 pins over the 320 ps slew limit at SS and 4 at FF
(`f9_closure.rst <f9_closure.rst>`_). A probe on F9's sign-off database
and parasitics (``parasitics/SS.spef`` and ``FF.spef`` of that run, one
corner a session, the sign-off's own Liberty list) listed each pin over
272 ps with its net, driver and load count:

* At SS the pins sit on nets between the lanes and the shared units
  (``lane_res_data``, ``lane_res_keep``, ``lane_part_id``,
  ``fetch_req_data``, ``lane_sticky``), on one or two loads, driven by
  small gates (AND2x2, BUFx2, INVx1, AO22x1, OR3x1). Their output slew
  alone was 250 to 335 ps.
* At FF the four pins are test enables of the command pin registers on
  one net of 69 loads driven by a BUFx24 (``wire7313``). Their slew was
  320.0 to 320.7 ps.

Swapping each of those drivers to SLVT in the probe (84 swaps at SS, 2 at
FF) left 3 pins at SS and none at FF. The three are
``_24931_/A1`` (338.1 ps, ``fetch_req_data[3]``), ``_25602_/A`` (332.3 ps,
``lane_sticky[7]``) and ``_24933_/A1`` (332.0 ps, ``fetch_req_data[2]``).
Each is driven by a BUFx2 in lane 0, already at SLVT, whose input is a
TIELO. These nets never switch:

* bits 2 and 3 of lane 0's fetch request hold the lane number in the
  request's tag (``4 * LANE_ID + fetch_buf`` in ``rtl/lane.sv``), which is
  0 in lane 0. The sign-off's ``rtl`` check lists
  ``u_fetch_arbiter.fetch_data[2]`` and ``[3]`` as never changing;
* bit 7 of the sticky events is driven by no lane.

The lanes are kept as modules in synthesis, so the constant leaves lane 0
through a tie cell and crosses to the shared units on a long wire. A
probe that also swapped the drivers' inputs changed nothing, because the
tie cell has no timing arc.

Slew stage
----------

``make slew_vt THREADS=8 CPUS=0-7``: extraction of ``12_eco.odb`` in a
session of its own (``flow/route_eco_rc.tcl``, 82 s), then
``flow/route_slew_vt.tcl`` (320 s, log ``12_slew_vt.log``):

* 127 pins over 288 ps (90% of the limit) on 55 nets, with the case
  analysis on ``scan_mode`` lifted;
* round 1: 48 drivers swapped to SLVT, none undone by the hold guard;
* 3 pins still over 320 ps on 3 nets (the three above); round 2 swapped
  none of their drivers' inputs;
* worst hold at FF +6.9 ps before and after, SLVT share 11.7% before
  and after.

Final stage (``make gds THREADS=12 CPUS=0-11``, ``final.log``): setup
+13.1 ps on ``clk``, +238.6 on ``dma_clk`` and +589.3 on ``hclk``; hold
+6.9 ps on ``clk`` and +15.0 on the others; 100,522 standard cells; SLVT
11.7%, LVT 27.3%, RVT 61.0%; the compare-and-advance loop +278.2 ps at SS.

Own scripts on F10's final database (``own_f10.log``): the floorplan check
(utilization, aspect, margins, keep-outs, orientation, pin sides, layers,
chains, SLVT share), scan shift through all 16 chains and its swapped-chain
case, and the bump-point check pass. ``make bench-lanes`` passed the
workload, index and review runs at four lanes.

Cells without a load in F10's final database (a probe in OpenROAD that
counts cells whose outputs reach no input and no port): 91. Of these, 67
are the tree builder's dummy loads (``clkload*``), 16 the BUFx2 on the
tie that drove ``scan_out[15:0]`` before stitching, and 8 repair buffers
(``wire*``, ``load_slew*``) whose nets lost their loads, as in F4.

Sign-off
--------

The full sign-off of F10 did not run to its end. A run started beside
the ECO A layout was stopped when free memory fell to 3.8 GB (detailed
routing alone peaks at 41.6 GB of the machine's 47); before it was
stopped, ``lock``, ``size``, ``placement``, ``design``, ``structure``,
``grid``, ``crossings``, ``equiv`` and ``lvs`` had passed. The machine was
then replaced and the cache with F10's databases was lost, so F10 has no
sign-off verdict. Run F11 rebuilds the base from the committed files with
the ECO stage's local ties for the three constant-net pins above
(``flow/slew_procs.tcl``, ``local_ties``).
