Run P2: first placement of the full RTL
=======================================

Run P2 took the full RTL (about commit ``7514688``, with the filter's
one-probe-a-cycle test and the clock gates in the ingress, router and fetch
arbiter) through ``make place``: synthesis, floorplan, grid, taps, scan
replacement, global placement, chain stitching and detailed placement with
port buffering and electrical repair. It had no timing repair and ideal
clocks. Timing is at SS with placement parasitics.

What it showed
--------------

The stage's own lines::

    FLOORPLAN ... core_um 397.656 x 196.560 die_um 401.760 x 200.880 utilisation 0.460
    TIMING clk     setup worst_slack_ps -235.0 tns_ps -31772.9 violating_endpoints 407
    TIMING dma_clk setup worst_slack_ps 236.3 tns_ps 0.0 violating_endpoints 0
    TIMING hclk    setup worst_slack_ps 639.0 tns_ps 0.0 violating_endpoints 0

Failing ``clk`` endpoints by register group, from ``report_checks`` on the
placed database::

    184 gen_lane.u_lane (data_tag, wait_id, fetch_data, data_size)
    111 gen_lane.u_lane/u_searcher.key_q
     43 gen_lane.u_lane/u_data_ram*, u_index_ram (macro inputs)
     19 gen_lane.u_lane/u_searcher.option_offset

Diagnosis
---------

* The worst path (-235 ps) starts at ``u_reset_sync.stage2_q`` and crosses
  the die through ten buffers to lane 0's ``data_tag``. Those registers
  have no reset but sat inside reset blocks, so the reset drove their load
  enables.
* ``u_block_router.out_id_q`` reached the lanes' memory enables through the
  id match, the lane's write decode and the address multiplexer (-157 ps).
  The lanes had no write register of their own.
* ``u_searcher.val_align`` drove 132 to 140 loads through eight buffer
  levels (450 ps) into the key rotation (-185 ps).
* ``u_dispatcher.sel_q`` reached the lane's state through the shared
  command bus (-52 ps).

The picture (``p2_placed.png``: lane 0 orange, lane 1 green, lane 2
purple, shared blue, through-bus stages black, macros grey) shows a second
cause. Lane 1's cells fill the shared channel and part of lane 0's, and
lane 0 spills into lane 1's channel, because nothing holds a lane to its
slice.

Fixes that followed
-------------------

* A reset register for each lane in its channel (commit ``9ce3d18``).
* Commit ``7134225``: the router registers its per-lane match, each lane
  has a write register for the beat, the searcher's rotation selects are
  one-hot and replicated (at most 44 loads), the lane registers its
  partition claim, and registers without a reset are kept out of reset
  blocks. Module-level estimates without wires moved the searcher's
  endpoints by 50 to 220 ps. The placed effect is measured in the next run.
* A placement region for each lane, tried in run R1.

Not checked in this run: hold, the clock tree, routing and every sign-off
check after placement.
