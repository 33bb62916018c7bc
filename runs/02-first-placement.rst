Run 02: first placement of both levels
======================================

Both levels went from RTL to detailed placement with ``SLOTS`` = 8 (RTL of
commit ec29e41, flow of commit fb17aef): floorplan at 53% start
utilization, power grid, scan swap, global placement, chains stitched by
location, detailed placement, then the partition's abstract and timing views
for the top.

============================ ====================== ==========================
Figure                       pre_bank               lancetfish_pre
============================ ====================== ==========================
Core                         148.9 x 155.0 um       1397.1 x 157.1 um
Utilization, start / placed  52.9% / 57%            92% (partitions)
Placed cells (no taps)       29,141                 72,921
Repair buffers               2,184                  17,254
Setup WNS, func              +77.3 ps               +39 ps (hclk), +119 ps (clk)
Hold WNS (not repaired)      +22.6 ps               +34.9 ps
Scan chains                  2 of about 2,487       6 clk, 2 hclk
============================ ====================== ==========================

The partition's worst paths run from the command register into the compare
stage (``cmd_q`` to ``stage_match``) and from the decayed scores into the
relocation outcome, both with 77 to 94 ps to spare. At the top the worst
``clk`` paths run from the ingress epoch into the stash insert and from the
hub's result registers into the victim key, with 119 ps to spare.

Two things decided the next round. The partition is nearly square, because
its six SRAMs stand in one row with a logic strip beside them, so the strip
came out 8.7:1 instead of about 6:1. And the top needed standard-cell rows in
the channels between partitions: with 4.3 um channels and no rows nothing
could be buffered along the strip, and the top missed by 1.7 ns until the
channels were widened to 8.64 um with rows. Both partition size and strip
length shrink with ``SLOTS`` = 4 (run 01).

Not run: clock tree, routing, hold repair. These figures use ideal clocks.
