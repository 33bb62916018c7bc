Run 01: first synthesis, and the choice of SLOTS
===============================================

Synthesis of both levels at the slow corner, registers kept by name, with
``SLOTS`` = 8 (RTL of commit ec29e41, flow of commit fb17aef). The partition
came out at 24,564 cells (4,975 registers) and the top at 55,110 cells
(10,886 registers) with the partitions as black boxes. The first placement
(run 02) turned these into 29,141 and 72,921 placed cells, so the whole
design would have had about 306,000 placed cells against the 185,000 of the
requirements.

Most of a partition is its five kept rows (3,840 flops at eight slots) and
their merge logic, which scale with the slots. We synthesized the partition
again with ``SLOTS`` = 4 (run 03):

============ ================== ============================== ===================
SLOTS        Partition (synth)  Partition (placed, estimated)  Design (placed)
============ ================== ============================== ===================
8            24,564             29,141 (run 02)                306,000
6            about 19,000       about 23,000                   about 257,000
4            13,860             about 17,000                   about 209,000
============ ================== ============================== ===================

The rows for 6 and 4 slots scale the placed count of run 02 by the
synthesized ratio and keep the top at run 02's 72,921, so they are
estimates. Four slots is nearest 185,000, and it also shortens the strip:
three SRAMs a partition instead of six make the partition narrower, which
brings the outline toward 6:1. ``SLOTS`` is therefore 4, with 24 SRAMs in
all. Throughput does not depend on it.

The top is three times the requirements' estimate of 17,000 cells of its
own. Nearly 10,000 of its cells are hold muxes in front of flops without an
enable (``AO32``): ASAP7 has no enable flop. Inferring clock gates for
register groups with a common enable took a trial synthesis of the top to
45,399 cells, under the 51,000 that the planned 34,000 allows, and the flow
now does that at both levels.
