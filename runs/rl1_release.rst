Run RL1: the release run, base revision
=======================================

``make -k signoff THREADS=10 CPUS=0-9``, run from a clean clone with an
empty build folder under ``/var/cache`` (the script ``run.sh COMMIT`` beside
the clone: clone, checkout, build link, make). The stages redo themselves
when their inputs' content changes. The run was stopped and started again
between stages as follows; each commit changed nothing that an earlier
stage reads.

.. list-table::
   :header-rows: 1

   * - commit
     - stages run
     - why it moved on
   * - ``8821cd9``
     - synthesis to the detailed route (``12_routed.odb``), over two
       sessions
     - ``1475bb5`` changes only ECO stages and documents; the run moved to
       it once the detailed route was done
   * - ``1475bb5``
     - extraction, flavour stage, ECO stage (full reroute), extraction,
       slew stage, sizing stage, final stage, GDS, the first views
     - the sizing stage left a slew miss (below); ``a96b336`` changes that
       stage, and the run moved to it during the views
   * - ``a96b336``
     - sizing stage, final stage, GDS, views, the base's sign-off and own
       scripts, then the ECO revisions
     - still running at this record's commit

Reproducibility
---------------

The synthesis (``1_synth.v``) and the clock-tree database
(``10_clocked.odb``) equal those of the cache that made runs F11 and F12 byte
for byte. The first repair on the global route does not. Its log is the
cache's line for line except for the thread count (10 here, 12 in the
cache), but the database differs. From there on the run is a layout of its
own. Its detailed route ended with 52 markers where F12's ended with 1, and
the ECO stage's full reroute took both to 0.

The slew miss and its fix
-------------------------

At ``1475bb5`` the sizing stage reported::

    SLEW pins_over_ps 304.0 pins 41 nets 4
    SIZE wire13212 BUFx16f_ASAP7_75t_R has no stronger master
    SIZE load_slew7358 BUFx24_ASAP7_75t_SL has no stronger master
    SIZE drivers 2 resized 0 undone 0
    SLEW pins_over_ps 320 pins 17 nets 1

A probe on the final database (``final.spef``, SS) named the net.
``wire13212``, a BUFx16f at (232.3, 44.3) um, drives the test enable pins
(SE) of 64 clock gates of the block router and the fetch arbiter. They are
spread over 35 by 40 um. The gates furthest from it, at x below 222 um or y
below 14 um, saw 320 to 345 ps. The flavour stage had swapped that buffer
and undone the swap on hold (``SLEW undone wire13212 hold_ps -1.2 to
-4.5``). No wider BUFx16f exists.

``a96b336`` gives the sizing stage a fallback for such a driver. The
driver keeps the near half of its loads, and a BUFx12f of its flavour at
the centre of the far half drives the rest. The split is made only where
the worst path through the driver keeps 40 ps of setup at SS, judged with
``scan_mode`` held low. A probe of the stage's first part on the run's
``12_slew_vt.odb`` showed no pin left over 320 ps before routing. In the
run::

    SPLIT wire13212 32 of 64 loads to a BUFx12f_ASAP7_75t_R at (216.5, 6.3) um, setup inf ps
    SPLIT load_slew7358 36 of 72 loads to a BUFx12f_ASAP7_75t_SL at (323.2, 31.2) um, setup inf ps
    SPLIT buffers 2
    SLEW pins_over_ps 320 pins 0 nets 0
    SIZE nets_changed 4

The route of the four changed nets ended with 0 markers (1,750 s for the
stage). Both nets are constant in both sign-off modes, so no path passes
through either buffer.

Base sign-off
-------------

``SIGNOFF PASS sst_lookup``: 27 checks pass, with ``lock`` N/A and the
others not applicable as in F12. The clone had no copy of the locked limits
beside it. ``signoff run signoff/sst_lookup.toml --only lock`` on the same
clone, with the copy beside it, passed (2 of 2 items). Excerpt:
`rl1_signoff.txt <rl1_signoff.txt>`_; picture:
`rl1_layout.png <rl1_layout.png>`_.

.. list-table::
   :header-rows: 1

   * - figure
     - RL1
     - F12 (the cache)
   * - setup at SS / TT / FF, func
     - +8.0 / +198.0 / +286.2 ps
     - +14.7 ps at SS
   * - hold at SS / TT / FF, func and shift
     - +27.5 / +15.9 / +8.8 ps
     - +5.8 ps at FF
   * - slew, worst pin at SS
     - 316.1 ps (limit 320), a scan input
     -
   * - capacitance, worst pin
     - 19.24 fF at FF, 18.22 at SS (limit 23.04)
     - 18.4 fF
   * - port registers from their clock's mean, SS
     - clk 44.2 ps (limit 58.8), dma_clk 28.7 ps (50), hclk 4.2 ps (125)
     -
   * - clock-pin slew at TT
     - 33.9 ps (limit 60)
     -
   * - router violations, DRC markers in judged rules, LVS shorts and opens
     - 0, 0, 0 and 0
     - 0, 0, 0 and 0
   * - IR drop, VDD / VSS
     - 2.19% / 2.16%
     -
   * - power on the workload, TT
     - 139.0 mW
     - 139.0 mW
   * - mutants, all / control
     - 27 of 30 / 15 of 20
     -
   * - cells placed; logic cells; registers
     - 100,399; 73,448; 14,598
     -
   * - hold buffers
     - 6,472: 4,492 at the tree and 1,980 in the ECO stage (6.4% of the
       100,361 standard cells)
     - 6,494
   * - SLVT share
     - 11.7%
     -

Own scripts on the same build
-----------------------------

- ``views`` and its check: pass. ``views-check-bad-spef``: the check
  failed on the SPEF without one loaded net, as it must.
- ``power-sources-check``: the grid's sources equal
  ``signoff/power_sources.toml``.
- ``floorplan-check-final``: all ten rules pass. They include utilisation
  (0.4606 at RTL freeze against 0.4600) and the SLVT share (11.7% against
  25%).
- ``scan-shift``: 16 chains, 14,598 flops, two seeds, 0 mismatches.
  ``scan-shift-bad``: fails on the swapped chain file, as it must.
- ``reset-x``: pass (2,512 samples). ``reset-x-bad``: fails on the lost
  reset, as it must.
- ``bench-lanes``: the bench at four lanes passes its workload, index and
  review runs.

Still running
-------------

The two ECO revisions follow in the same make: each one's synthesis,
patch, layout stages, sign-off, views, scan shift and reset check. At
this record's commit none of them had finished. The release is declared
only when they pass too.
