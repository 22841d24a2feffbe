Run R2: lane regions with repair buffers joined to them (stopped)
================================================================

Run R2 repeated run R1's lane regions on the netlist of run P4 (commit
``666a855``), with one change for R1's failure: before each detailed
placement, every cell made after the floorplan (found by its database id)
joined the group of a lane cell on one of its nets::

    GROUPS 2591 added cells joined a lane group
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

Detailed placement had not ended after 7 minutes, where run P4's whole
placement stage took 73 s, and the run was stopped. A first try that also
joined shared cells to the lanes (11,826 cells) was stopped the same way.

The picture of the global placement (``r2_lane_regions_global.png``) shows
the cause. Each lane is held to its slice, but about half of its cells lie
over the lane's own macro columns. The global placer spreads a group over
the bounding box of its region, which takes in the columns between the
channel and the rows south of them, so the legalizer must move those cells
tens of microns.

The next attempt gives each lane a region of its channel alone, a single
box of about 39 x 196 um for about 3,000 um2 of cells, and lets the rows
south of the columns carry the shared logic and the block stream's
fan-out. The regions are not in the committed flow.
