Runs T2 and T3: clock trees built from the leaf level
=====================================================

Run F2's trees were read back from its final database at SS with the
sign-off SPEF (``tree_probe``, a scratch script: every clock net that drives
registers, with its driver's arrival, its sinks' arrivals and slew). The
free registers of ``clk`` arrived 575 to 725 ps after the edge, the gated
ones 425 to 625 ps. The builder had taken the 48 clock gates for macros and
padded the free tree with seven delay buffers at its root to meet them, and
on routes the padding overshot by about 100 ps. The east through-bus stage
had its leaf buffers at x = 346 um, 45 um from its flops, with 171 um leaf
nets and 239 ps of slew, because the stage's inclusive region kept every
other cell out of its band.

We rebuilt the trees of F2's netlist several ways in scratch sessions from
the repaired database, and judged each at the tree stage on placement
parasitics (run T2). Run T3 took the chosen flow, with a new channel split,
to the first global route.

Changes, in the order tried
---------------------------

1. Each clock gate is copied until it drives at most 16 registers, placed
   at their centre, and the gates' clock pins move to the net above their
   leaf. The moved pins overloaded the level-4 nets (one net of 81 loads,
   290 ps of wire to its far leaf), and ICGx1 gave 138 ps of slew into 13
   registers. Hold at FF before repair was -276.6 ps on 9,032 endpoints.
2. The copies are ICGx4 (LVT). The free registers get leaf drivers
   (BUFx4f) in groups of the same size, every register leaves its leaf
   while the tree is built, and the builder makes one tree a clock
   (``-no_insertion_delay``) down to the gates and leaf drivers. Groups are
   split at their widest gap, so that a leaf stays within 24 um. Registers
   of ``clk`` then arrived 360 to 540 ps at SS.
3. Each early leaf gets BUFx2 cells ahead of its driver until it comes
   within 20 ps of the clock's latest leaf. Balanced to the 95th
   percentile, the latest leaves stood 85 ps after their neighbours at FF,
   so the target is now the latest leaf. The memories hang on the input of
   the nearest tree leaf buffer, and the balance sets them 40 ps ahead of
   the registers, since their inputs need 50 ps of hold.
4. The through-bus edge stages take the middle half of their edges, as
   their pins do, and all regions go before the first legalisation.
5. The scan chains are restitched by leaf after the tree (``make cts``):
   each chain keeps its flops, and the flops of one leaf follow each other.

Results
-------

Registers' clock arrival at SS after step 3 (placement parasitics, scratch
database ``tree6``): ``clk`` 440 to 530 ps with 94% within 470 to 510 ps,
``dma_clk`` 330 to 350 ps, ``hclk`` 140 to 150 ps. Average clock-pin slew
was 30 ps at SS, the largest 108 ps.

Hold misses within the 10 ps margin at FF before hold repair, by endpoint
(``report_hold_classes``):

.. list-table::
   :header-rows: 1

   * - tree
     - memory inputs
     - scan inputs
     - input ports
     - registers
     - hold buffers
   * - step 3, 95th percentile (T2)
     - 731
     - 4,102
     - 975
     - 251
     - 8,818
   * - steps 3 and 4, latest leaf (T3)
     - 186
     - 4,456
     - 923
     - 250
     - 7,816
   * - step 5 as well (scratch on T3's database)
     - 196
     - 711
     - 988
     - 240
     - not repaired

Run F2 placed 14,369 hold buffers at the tree stage.

Channel split
-------------

After the tree in T2 the lane channels held 36 to 40% of their area in
cells over the full core height, and the shared channel 23%. Each lane's
own cells measured 2,920 um2 and the shared units 3,987 um2, but a fifth
of the shared cells sat in lane 1's channel and in the rows south of the
columns. A split for equal density would have given the lanes 49 um and
the shared channel 39 um. We took half of that step (weights 47 and 45:
lanes 43.1 um, shared 41.1 um), since the buses between the lanes and the
shared units converge in the shared channel. In T3 the lanes then held
34 to 37% and the shared channel 29%.

The first global route of T3 (``congestion_first.rpt``) reported 457
tracks of overflow in 402 places, 322 of them within x 200 to 250 um and
y 175 to 200 um, the north end of the separator column. That is run F2's
hotspot. The lanes' result buses (``lane_res_data``) and the commands
cross the separator column there on M6 alone to reach the result arbiter
by the north pins, and the narrower shared channel made it worse than F2's
284. The fix lies in where these buses cross the column, and it is open.

Hold repair on the global route's parasitics made no progress in 35
minutes on 1,646 endpoints and was stopped, as in run G1. The route
repair stage now repairs setup and slew only.

Not measured: the trees after routing in T2 and T3, and the shift-mode
hold. Runs T2 and T3 used F2's netlist; the full run F3 used the RTL of
``5b62544``.
