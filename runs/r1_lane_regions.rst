Run R1: placement regions for the lanes (failed)
================================================

Run R1 repeated run P2's floorplan with one INCLUSIVE region for each lane,
made of the lane's channel and the free rows south of its own columns, and
each lane's cells in the region's group. It ran on P2's netlist in a scratch
copy of the flow.

Global placement held each lane to its slice (``r1_lane_regions_global.png``),
but detailed placement stopped::

    [INFO DPL-0035]  wire6345
    [INFO DPL-0035]  wire6347
    [INFO DPL-0035] message limit (1000) reached.
    [ERROR DPL-0036] Detailed placement failed.

The cells it could not place are buffers that repair_design inserted after
global placement. They belong to no group, so the legalizer keeps them out of
every region, and the only free rows left within its displacement limit are
far from their nets.

The next attempt adds each repair buffer to the group of the lane whose
cells it drives before every detailed placement, as the tool notes advise
for regions. The regions are not in the committed flow yet.
