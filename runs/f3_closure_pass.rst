Run F3: first closure pass
==========================

Run F3 took the RTL of ``5b62544`` (long values, port registers and the
result skid on top of the frozen RTL) through the flow of ``f0c3f23``:
clock trees from the leaf level (run T2), scan chains restitched by leaf,
repair on the first global route, a fresh global route, and detailed
routing, at 12 threads (``make -k signoff THREADS=12 CPUS=0-11``). The ECO
stage on the routed database was stopped in its incremental global route
(below), so the final stage ran in a scratch folder on the routed database
itself, and ``signoff`` judged that layout through a copy of
``signoff/sst_lookup.toml`` whose ``[files]`` point at the scratch results
(configuration of ``34506fe``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - clk setup WNS (ps)
     - clk hold WNS (ps), endpoints
     - dma_clk hold
     - notes
   * - tree, before hold repair
     - -57.7
     - -61.4, 783
     - -53.8, 295
     - 850 gate copies, 405 leaf drivers, 4,096 balance buffers; leaves at
       440 to 492 ps (clk) and 323 to 343 ps (dma_clk) at SS
   * - tree, after repair
     - +20.5
     - +4.2
     - -1.2, 1
     - 4,513 hold buffers; 97,280 standard cells; SLVT 11.9%
   * - first global route
     - -120.7, 5 endpoints
     - -103.8, 874
     - -19.9, 12
     - then 636 buffers and 117 resized cells for slew and capacitance,
       and setup repair to +20.3 ps
   * - second global route
     - -22.7, 1 endpoint
     - -93.2, 773
     - -28.7, 11
     - overflow 188, 171 of it within x 200 to 250 um, y 175 to 200 um
   * - detailed route, extracted
     - -61.7, 24 endpoints
     - -96.6, 883
     - -53.0, 12
     - 11 router violations after nine iterations

Hold misses within the 10 ps margin on the first global route, by
endpoint: 560 input ports, 445 registers, 213 memory inputs and 101 scan
inputs. Most of the input-port misses end at the new pin registers, which
now take the port's data in the clock's mean arrival straight from the pin.

Detailed routing converged where F2's had not. Violations after each of the
nine iterations::

    23648 4762 3722 209 91 56 32 32 11

(F2: 39,584 after the first and 791 after the ninth.) The run took 57
minutes with a peak of 39.3 GB.

ECO stage
---------

The ECO stage read the extracted routed database and repaired it:
``repair_design`` put 271 buffers on 221 nets and resized 43 cells, setup
repair resized 50 cells, and hold repair added 2,509 buffers on 1,381
endpoints (RSZ-0064: some within the margin were left). Legalisation with
the unchanged cells locked moved the new cells, and 10,370 nets lost their
wires for rerouting. ``global_route -end_incremental`` then ran for 22
minutes on one thread without finishing and was stopped, to leave time for
sign-off in this session. The stage is committed as it is and has not yet
completed a run.

Sign-off
--------

Written from the scratch run's report when it finishes.

Not run
-------

The ECO stage's routing and everything after it on its database. The
bench at four lanes and the bump-point check were not rerun on F3 (neither
depends on the layout's changes).
