Run F5: the ECO stage on run F4's routes
========================================

Run F5 takes run F4's routed database (``12_routed.odb``, RTL of
``5b62544``, flow of ``6e40e0e`` to detailed routing) through the ECO
stage of ``4f721c2`` (``make eco THREADS=10 CPUS=0-9``). The stages
before it were not rerun: their stamps matched.

Why F4's ECO route broke down
-----------------------------

F4's ECO stage extracted the routed database and then, in the same
session, ran the detailed router, which reported 1.36 million markers at
20% of its first pass. Two probes on ``12_routed.odb`` found the cause:

* Five new buffers, ten nets without wires and no extraction: 2 markers
  at 20% and 30% of the first pass. The router kept every other net's
  wires, as its incremental mode should.
* The same ECO as F4's in a session that read the parasitics from a file
  written by another session: 2,215 markers at 20%.

The extractor rewrites the routed wires in memory (the final stage
already saves its database before extraction because it drops the
router's patches), and the router then saw every net as new. Extraction
is now a stage of its own (``make extract``, ``12_routed_rc.spef``),
and the ECO stage reads its file.

Changes in the ECO stage
------------------------

* **Port registers.** A ``clk`` port register's leaf loses the balance
  buffer nearest to it when the register stands late. 57 leaves lost one
  in the first round and 6 in the second. The proc compares each
  register's late arrival (with the 5% late derate) against the mean of
  sign-off's midpoint arrivals, so it took leaves up to about 37 ps
  earlier than sign-off's own measure would have. That is stricter than
  needed, and it moved more of the tree than F4's 12 late registers call
  for. It is listed as a weakness.
* **Test enables.** The case analysis on ``scan_mode`` is lifted while
  the design is repaired and read again with the SDC, so the clock gate
  copies' test enables are no longer passed over as constant.
* **Reset input in shift.** Two RVT buffers ahead of the reset
  synchroniser's first stage, for the shift mode's hold on ``rst_n``
  (F4: -45.1 ps at SS, -32.2 ps at FF).
* **Neighbours.** Every net on a cell within 0.5 um of a changed cell in
  its row is routed again, and a DRT-1231 stop (a pin without an access
  point) reroutes that cell's neighbourhood and starts the router again,
  at most twice.

Repair, estimated on the extracted wires (new nets on wire load models):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - read back
     - setup -70.5 ps on 38 endpoints, hold -30.6 ps on 57 (clk)
   * - slew and capacitance
     - 249 buffers on 224 nets, 39 cells resized
   * - setup
     - 20 endpoints, 31 cells resized (24 to a faster Vt), +11.4 ps
   * - hold
     - 329 endpoints, 383 hold buffers, +10.0 ps (dma_clk +10.2 ps)
   * - legalisation
     - 704 new or resized cells, at most 27.5 um from where repair put
       them, the rest locked
   * - rerouted nets
     - 4,121 (changed cells, rewired clock nets and row neighbours)

Detailed routing
----------------

The router kept the other nets' wires. Each pass over the block took
about half an hour at 10 threads and up to 42 GB.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - 1
     - stopped 10 minutes into its first pass by DRT-1231 on
       ``gen_lane[1].u_lane/next_cmd[7]$_DFF_P_/SE``, whose cell sits
       beside new cells; 4,880 markers by then
   * - 2, after rerouting that cell's 53 nets
     - passes 0 and 1 gave 22,606 and 6,447 markers; stopped in pass 2 by
       DRT-1231 on ``gen_lane[0].u_lane/u_searcher.index_slots[127]$_DFF_P_/SE``
   * - 3, after rerouting that cell's 29 nets
     - ran to its bound of 12 passes: 24,240, 8,009, 7,391, 6,613,
       6,492, 6,456 and 6,448 markers after passes 0 to 6, and 6,447 from
       pass 7 on, where each pass took seconds

Each stop discards the attempt's routing, so attempt 3 began again from
the first pass. Both stops were on a scan flop's scan enable, whose pin
has an M2 shape across the cell. The likely cause is that the router
builds access points for the cells it routes and for their row, and a
net of an untouched cell that a later pass rips up near a marker then
has none. Rerouting a neighbourhood after each stop does not reach the
next such pin.

Attempt 3's passes from 3 on no longer touched most markers. Of the 6,447
left, 3,090 are shorts, 2,036 end-of-line keep-outs and 455 spacing
markers, on M3 (2,165) and M2 (1,797) above all, and they stand in a few
spots: two thirds of them in 20 um squares at (160, 40 to 100), (220, 180),
(220, 0) and (60, 40 to 100) um. The stage's database
(``12_eco.odb``) was not taken further.

Rerouting the changed nets alone saved nothing here: the first pass of
every attempt swept the whole block in about 33 minutes, as F4's full route
did, and the later passes could not reach markers on untouched nets. The
ECO stage of the next run therefore gives the changed nets new guides,
destroys every wire and routes the block again from the guides, as the
route stage does (F4: zero markers after eight passes in 132 minutes). Its
port-register step now measures lateness from sign-off's midpoint
latencies. In that run, started on F4's routes with the flow of the commit
that brings this record, it read 849 port registers with the latest 63.8 ps
after the mean at SS (sign-off on F4: 849 and 63.8 ps), took a balance
buffer from 2 leaves and left the latest at 46.9 ps in its estimate.

Not run on F5: the final stage, the views, sign-off and the own scripts.
