Run 14: both levels with the new clock trees, from a fresh clone
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
ec20836, with an empty build folder and eight threads, and ``make
own-check-faults`` and ``make pictures`` followed on the same databases.
Against run 12 the RTL and netlists are unchanged; the clock trees of both
levels are built as run 13 found (the partition's clock gates copied, the
top's partition clock pins balanced against the partition's insertion
delay). Every stage of both levels was rebuilt. The flow's figures equal
run 13's, which ran with four threads, to the last digit.

Verdicts::

    SIGNOFF PASS pre_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS lancetfish_pre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    own checks: 12 passed, 0 failed
    own check faults: 5 passed, 0 failed

``make signoff`` exited 0.

Clock targets
-------------

Own clock check, SS, on the flow's extracted wires:

=================================== ==================== ====================
Target (specification)              Run 12               Run 14
=================================== ==================== ====================
partition skew (56 ps)              157.5 ps             43.3 ps
partition insertion (600 ps)        708.8 ps             483.5 ps
top's own clk flops: skew (112 ps)  47.7 ps              59.1 ps
top insertion (1,100 ps)            1,172.8 ps           823.7 ps
partitions against the top's mean   -105.0 to -62.9 ps   -23.1 to +29.8 ps
(within 56 ps)
hclk skew, insertion                32.1, 536.5 ps       17.8, 498.7 ps
=================================== ==================== ====================

Partition
---------

============================== ================= =================
Figure                         Run 12            Run 14
============================== ================= =================
setup slack, SS                +20.9 ps          +70.9 ps
hold slack, FF                 +0.7 ps           +10.0 ps
port skew, SS                  40.5 ps           18.8 ps
clock skew (sign-off), SS      172.0 ps          52.3 ps
placed cells                   26,432            23,349
cell area                      3,661.2 um2       3,447.3 um2
wire length                    339,449 um        326,655 um
static drop                    0.40%             0.15%
power, workload, TT            43.6 mW           43.6 mW
mutants                        26 of 30, 17/20   26 of 30, 17/20
coverage, lines and branches   100%, 100%        100%, 100%
DRC, LVS                       clean             clean
============================== ================= =================

Hold buffers inserted over all stages fell from 6,000 to 3,389 (tree stage
4,253 to 2,115, global route 1,738 to 1,274; the record first gave only the
tree stage and the clock ECO), and 3,224 of them remain in the routed
partition. The clock ECO of
stage ``9_clock_eco`` found no port register to delay (all 338 within
19.0 ps of the mean; run 12 put 37 buffers in). The worst setup path runs
from ``stage_decayed[1]`` to ``res_q[28]``; the worst hold path at FF, +10.0
ps, into the scan input of a kept-row flop
(``g_lookup_row[0].u_row.g_chunk[2].chunk_q[14]``).

Top
---

============================== ================= =================
Figure                         Run 12            Run 14
============================== ================= =================
setup slack, SS                +15.8 ps          +40.6 ps
hold slack, FF                 +12.4 ps          +14.1 ps
port skew, SS, clk and hclk    22.6 ps, 17.7 ps  14.6 ps, 7.6 ps
placed cells                   88,722            85,766
cell area                      12,488 um2        12,224.9 um2
static drop, VDD and VSS       1.51%, 1.41%      1.51%, 1.41%
power, workload, TT            370.0 mW          369.2 mW
gate-level simulation          24 of 24          24 of 24
mutants                        27 of 30, 16/20   27 of 30, 16/20
coverage, lines and branches   99.8%, 99.7%      99.8%, 99.7%
DRC, LVS                       clean             clean
============================== ================= =================

Hold buffers over all the top's stages fell from 6,979 to 4,124. The worst
setup path now runs inside the level controller
(``g_level[2].u_level_ctrl.result[0][156]`` to ``dec_victim_key[7]``), and
the worst hold path at FF along a scan chain in the level controller's
entry keys. All levels still count 8 x 16,060 + 54,026 = 182,506
synthesized cells.

Own checks
----------

All twelve pass: scan shift through all 26 chains, control outputs known
after reset, SLVT 12.3% of 272,558 cells (limit 28%), start utilization
52.9% and 41.0%, the clock targets above, and flat timing at SS and FF in
both modes (func: setup +19.2 ps, hold +27.8 ps at SS, +6.5 ps at FF). The
five fault cases were each rejected: a scan chain that skips a flop, an
unreset control register, an SLVT-heavy netlist, a flop that bypasses the
partition's clock tree (skew 476.7 ps) and a clock far too fast for the
flat design (setup -1,347.3 ps).
