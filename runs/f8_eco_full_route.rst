Run F8: the ECO stage with a full reroute, and the first full sign-off since F4
===============================================================================

Run F8 took run F6's routed and threshold-voltage-swapped database
(``12_eco_vt.odb``, RTL of ``5b62544``) through the ECO stage of flow
``6203e92`` and signed off the result. The build cache of F6 had survived,
so no earlier stage ran again.

Changes against run F7
----------------------

* **Routing mode.** F5 and F7 stopped in detailed routing with DRT-1231
  at the scan enables of flops that the ECO had not touched. The
  router's first pass over a routed block still covers the whole block
  (F7: 38 GB, as a full route). In the OpenROAD source the router raises
  DRT-1231 when none of a pin's access points lies inside the worker's
  window (``FlexDRWorker::initNet_term_helper``), and on a block with
  wires each worker also gathers pins from the kept wires
  (``initNets_searchRepair``), which a route from guides alone never does.
  That is read from the source, not shown by a test. The ECO stage now destroys every signal wire and routes the
  block again from the guides, which the incremental global route has
  brought up to date (mode ``full``). ``eco/apply.tcl`` does the same for
  the ECO revisions.
* **Hold margin.** The hold margin of the ECO's repair is 15 ps instead of
  10 ps. F7's estimate had ended at +10.0 ps, the margin exactly, and a
  full reroute moves slack by a few picoseconds.

ECO stage
---------

``make eco THREADS=10 CPUS=0-9``, 4,984 s (log ``12_eco.log``):

* The extracted wires of F6 read setup +12.4 ps, hold -21.0 ps on
  ``clk`` (35 endpoints) and -10.8 ps on ``dma_clk`` (6).
* Port registers: the latest ``clk`` port register moved from 56.1 to
  44.6 ps after the mean (one leaf; window 58.8 ps).
* ``repair_design`` with the case analysis of ``scan_mode`` lifted: 102
  slew violations, 101 buffers, 20 cells resized.
* Setup: no violation. Hold: 1,687 endpoints below the 15 ps margin,
  2,053 hold buffers (+0.4% area). The estimate then read +15.0 ps of
  hold on each clock and +12.4 ps of setup.
* Legalisation of 2,174 new and resized cells, with every other cell
  locked: 27.5 um at most.
* 4,037 changed nets. Detailed routing from the guides, 69 minutes at 10
  threads, with a peak of 41.4 GB. Violations by pass: 36,403, 7,034, 5,628,
  492, 191, 54, 21, 10, 10, 1, 1, 0.

Final stage on the extracted wires (``make gds``, ``final.log``): setup
+7.9 ps, hold +5.2 ps on ``clk``, +14.4 ps on ``dma_clk``. The design has
100,342 standard cells, 5,556 of them hold buffers. The SLVT share is
11.7%. The compare-and-advance loop has +280.5 ps at SS (review R13: 40
or more).

Sign-off
--------

``make signoff-full THREADS=12 CPUS=0-11`` (``signoff run
signoff/sst_lookup.toml -j 12 --record``), 2,441 s, excerpt in
`f8_signoff.txt <f8_signoff.txt>`_, figures in ``signoff.csv``. Verdict
``SIGNOFF OPEN``: 26 checks pass, and two are open under their pending rows.

.. list-table::
   :header-rows: 1

   * - check
     - run F4 (last full sign-off)
     - run F8
   * - setup, func, SS / TT / FF
     - -70.5 ps at SS (38 endpoints)
     - +7.9 / +204.4 / +292.0 ps
   * - hold, func, SS / TT / FF
     - -15.1 ps at FF (56)
     - +27.7 / +19.5 / +5.2 ps
   * - hold, shift, SS / TT / FF
     - -32.2 ps at FF (57)
     - +17.8 / +5.6 / -3.7 ps (1 endpoint: ``rst_n`` into the reset
       synchroniser's first stage)
   * - slew, SS / TT / FF
     - 447 pins at SS
     - 79 / 39 / 44 pins; worst the test enables of the clock gates'
       copies, 413 to 425 ps
   * - capacitance
     - 2 pins
     - passes (19.3 fF worst, limit 23.0)
   * - clocks
     - ``clk`` port registers 63.8 ps (12 over 58.8)
     - passes: ``clk`` 47.3 ps, ``dma_clk`` 37.0 ps (limit 50), clock pin
       slew 34.7 ps at TT
   * - routing, DRC, LVS
     - pass
     - pass: 0 router violations, 0 shorts, 0 opens
   * - IR drop VDD / VSS
     - 2.22% / 2.23%
     - 2.23% / 2.22%
   * - power at TT, workload
     - not recorded here
     - 139.0 mW (112.0 mW of it in the sign-off's macro group)

Bench, mutants, coverage, equivalence, the RTL comparison, gate-level
simulation, the crossings, the exceptions and the SDC checks pass as well.

The own scripts were not run on F8's database.

Causes of the two open items
----------------------------

* **Slew.** 29 of the pins over 300 ps at SS are test enables on the
  ``scan_mode`` nets. One BUFx16f drives 60 of them
  (``net7613``). The extracted slew at these pins is 411 to 425 ps, and the
  placement estimate gives 137 to 149 ps for the same nets. The net
  has 38 fF of wire, and the extraction puts 12.1 kohm of resistance on it,
  about 1.7 times what the estimate's 32.3 ohm/um gives for that wire. The
  repair read the nets as clean. On this database 588 pins on 165 nets
  lie over 272 ps (85% of the limit).
* **Shift-mode hold of ``rst_n``.** The ECO's session holds the functional
  SDC, whose hold false path on ``rst_n`` hides the shift-mode path. The
  path's required time comes from the earliest register's clock
  (255.2 ps at FF), and the first stage sits on a late leaf (301.4 ps), so
  the two buffers of the first route pass (27.7 and 11.9 ps) leave 3.7 ps
  short after the reroute. In F6 the same path passed.

Both go into the ECO stage for run F9: a slew repair on the nets over
85% of the limit on the extracted wires, on an estimate with three times
the signal resistance (``flow/slew_procs.tcl``), and two more buffers
ahead of the reset synchroniser. A trial of the slew step on F8's
database with F8's own extraction (a scratch session) picked those 165
nets and added 183 buffers on 95 of them.
