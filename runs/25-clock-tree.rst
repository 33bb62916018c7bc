Run 25: release 1.1, the top's clock tree with the spare pool, both revisions again
===================================================================================

Run 25 rebuilt the partition, the base top 1.1 and the ECO revision from
committed files (commits 0bc2fee to 8563d4e) with 8 threads, read the
clock-tree stage of 1.0 and 1.1 side by side, changed the tree stage and
the pool, and ran the sign-off command on ``pre_bank`` (no ``--record``),
on the base top (whole, ``--record``) and on the ECO revision (whole,
``--record``), then ``make own-checks`` and ``make own-checks-eco``. For
the comparison, release 1.0's flow (commit 6298098, the last before the
pool) and the first 1.1 pool (commit 83ea9bb) were built again in folders
of their own on the same machine; their top flow figures equal those
recorded before (1.0: setup +19.2 ps, hold +14.8 ps; first 1.1: +35.9 and
+14.8 ps, ECO +36.0 and +14.8 ps). The partition's final DEF, LEF, timing
views and clock table are byte for byte those before the run (md5).

The cause: spare flops in the register tree
--------------------------------------------

``make tree-shape`` (``scripts/clock_tree_shape.tcl``, placement
estimates on the tree stage's database) on 1.0 and on the first 1.1
pool::

    1.0  tree: clk buffers by level: 1:1 2:2 3:3 4:3 5:1 6:1 7:2 8:3 9:13 10:107 11:420 12:32 13:4
    1.0  tree: clk flop      10066 sinks, arrival 875.2 to 934.2 ps (mean 893.8), depth 11:9921 12:131 13:14
    1.0  tree: clk partition     8 sinks, arrival 355.9 to 407.4 ps (mean 391.0), depth 3:6 4:2

    1.1  tree: clk buffers by level: 1:1 2:2 3:3 4:3 5:9 6:1 7:1 8:1 9:2 10:3 11:4 12:12 13:201 14:326 15:70 16:17
    1.1  tree: clk flop      10066 sinks, arrival 911.5 to 975.3 ps (mean 945.2), depth 13:1585 14:3159 15:5287 16:35
    1.1  tree: clk spare        40 sinks, arrival 915.0 to 941.7 ps (mean 924.8), depth 13:4 14:36
    1.1  tree: clk partition     8 sinks, arrival 406.6 to 433.4 ps (mean 421.6), depth 5:8

The 40 spare flops on ``clk`` shared 15 leaves with ordinary flops; the
top's own flops went from 13 levels to 16, and the bulk of the leaf
buffers from levels 10 and 11 to 13 and 14. The latest flop's chain in 1.1
starts with a detour and three buffers in series at one place, none of
which 1.0 has::

    tree:    clkbuf_1_0_0_clk      BUFx12_ASAP7_75t_R   (523.5, 129.6) in 83.9 ps, fanout 2
    tree:    clkbuf_2_0_0_clk      BUFx12_ASAP7_75t_R   (382.7, 132.8) in 169.1 ps, fanout 1
    tree:    clkbuf_3_0__f_clk     BUFx12_ASAP7_75t_R   (532.5, 132.3) in 277.1 ps, fanout 3
    tree:    clkbuf_4_0_0_clk      BUFx8_ASAP7_75t_R    (495.3, 132.3) in 356.9 ps, fanout 1
    tree:    clkbuf_5_0_0_clk      BUFx8_ASAP7_75t_R    (495.3, 132.6) in 400.6 ps, fanout 1
    tree:    clkbuf_6_0_0_clk      BUFx8_ASAP7_75t_R    (495.3, 133.9) in 432.1 ps, fanout 1
    tree:    clkbuf_7_0_0_clk      BUFx12_ASAP7_75t_R   (495.9, 152.8) in 467.3 ps, fanout 2

The partitions' clock pins sat one or two levels deeper as well, but only
30 ps later, so the partitions' flops (pin plus the partition's mean
insertion of 444.5 ps) fell 68 to 94 ps before the top's mean in the tree
stage's own lines::

    cts: u_bank_l0_w0/clk flops at 851.2 ps, -94.3 ps from the mean of the top's clk flops (945.5)
    cts: u_bank_l3_w1/clk flops at 877.7 ps, -67.8 ps from the mean of the top's clk flops (945.5)

The spare stage moves no cell (the 6_detail_place and 6_spares databases
hold the same places for all 91,820 cells of the first), so the only new
thing the tree builder saw was the spare cells and their 44 clock pins. To
tell the two apart, the tree stage was run on the first 1.1 pool's
database with the spare flops' clock pins taken off their nets and nothing
else changed: the tree came out as 1.0's buffer for buffer (the same
levels, latency 384.4 to 855.4 ps, partitions at +29.0 to -9.4 ps from the
mean, as in 1.0). The spare flops are the cause: 40 sinks in a few small
groups made the builder reshape and deepen its whole register tree, and the
spare gates did nothing to it.

The fix
-------

The tree stage (commit 0bc2fee) takes the spare flops' clock pins off their
nets before the tree is built, as the partition does with its SRAMs, and
then hangs each cluster's flops on one buffer of the master of the nearest
ungated leaf of their clock, driven by the net that feeds that leaf, at the
flops' mean place. With the final pool::

    tree: clk buffers by level: 1:1 2:2 3:3 4:2 5:1 6:1 7:2 8:3 9:13 10:107 11:427 12:32 13:4
    tree: clk flop      10066 sinks, arrival 874.9 to 923.8 ps (mean 889.5), depth 11:9921 12:131 13:14
    tree: clk spare        56 sinks, arrival 882.2 to 897.0 ps (mean 888.3), depth 11:56
    tree: clk partition     8 sinks, arrival 351.9 to 404.8 ps (mean 384.4), depth 3:7 4:1

that is 1.0's tree with seven more buffers at level 11 (one more in the
``hclk`` tree). Routed, the own clock check reads ``clk`` 780.7 to
836.1 ps and 55.3 ps of skew, against 764.6 to 823.7 ps and 59.1 ps in 1.0
and 848.3 to 920.5 ps and 72.2 ps in the first 1.1.

The balancing step now also treats an early partition: one more than 65 ps
before the mean gets ``BUFx2`` cells in front of its clock pin, one at a
time, each placed at the pin and judged by the timer, until it stands
within 45 ps; a cell that would take it past the mean is taken out again.
With the fix in place no partition is that early, so the step adds nothing
in run 25. It was tried on the tree of the first 1.1 pool (the tree stage
with the spare flops left in the tree, a copy of the script outside the
project), where it gave every partition one or two cells::

    cts: u_bank_l0_w0/clk delayed by partition_clock_delay_u_bank_l0_w0_0 (BUFx2_ASAP7_75t_R), its flops now -65.6 ps from the mean (-94.3 before)
    cts: u_bank_l0_w0/clk delayed by partition_clock_delay_u_bank_l0_w0_1 (BUFx2_ASAP7_75t_R), its flops now -41.3 ps from the mean (-65.6 before)
    cts: u_bank_l3_w1/clk delayed by partition_clock_delay_u_bank_l3_w1_0 (BUFx2_ASAP7_75t_R), its flops now -36.3 ps from the mean (-67.8 before)

and all eight within -41.3 to -29.1 ps at the tree stage. That trial was
not routed, so its routed place against the mean was not measured; routed
wires have moved partitions 18 to 42 ps later against the mean (runs 13
and 24), which would put them within 56.

Worst paths of the first 1.1 pool
---------------------------------

Both were read in ``signoff run ... --only slack`` on the rebuilt first
1.1 pool (the full reports of runs 23 and 24 were lost with their machine;
these runs give the same figures, +33.2 ps and +8.8 ps).

- Base, setup at SS, +33.2 ps: from ``g_level[3].u_level_ctrl.result[0][74]``
  to ``dec_victim_key[17]``, the controller's known worst path (result,
  compare and victim choice). The launch flop hangs on the 16-level branch
  (clock at 903.1 ps), the capture flop behind a clock gate on a shorter one
  (798.3 ps, 51.9 ps of it given back as reconvergence), and three hold
  buffers (111 ps) stand at its D pin. The cause is the tree: in 1.0 and in
  run 25 this path does not come near the worst.
- ECO revision, hold at FF, +8.8 ps: from ``spare_config_sdfhx1_2`` (the
  ECO's ``HELD[3]`` flop) through a NOR2 and an OR2, both spares, to
  ``u_cfg_clk.snapshot_word[7]``. The spare flop sat on a shared leaf of the
  16-level tree (clock at 428.6 ps at FF), the snapshot word behind its clock
  gate two levels further (514.8 ps, 29.7 ps given back as reconvergence),
  and the data path is two gates (74.3 ps). The base's own hold paths did
  not change, so the 5.1 ps between the revisions is the ECO's path against
  a skew the tree made. Its cause is the tree and the spare flop's leaf,
  which run 25 puts at the depth of the ungated flops.

Run 25's base has its worst setup path from a partition
(``u_bank_l3_w0/res_data[36]`` to ``g_level[3].u_level_ctrl.result[0][36]``,
+38.2 ps) and its worst hold on a scan path
(``g_level[3].u_level_ctrl.entry_key[3][11]`` to ``entry_key[2][17]/SI``,
+14.0 ps).

The pool, while the base was rebuilt
------------------------------------

The pool of the first 1.1 (eight clusters) was split into twenty (commit
4a5a83c): each level has clusters beside its decision group, each
command-valid register and its previous-decision pair (specification,
Spare cells). The ECO stage now writes the pool by cluster and master
(pool, used, left) after the gates and at the end, and stops where a
cluster the change took from keeps less of a function than it took (commit
c798bcb). Four rounds of the pool's counts, each the flow from the spare
stage and then the ECO stage (about four minutes a round):

===== ======================================================= ================================
Round Counts changed                                          Stage's verdict
===== ======================================================= ================================
1     split clusters; decision 4 SDFHx1, 2 SDFHx3, 6 NOR2,    9 FAIL lines (level 3: SDFH,
      14 AND2, 6 OR2, 4 AOI21; command 2 AND2; previous 2     NOR2, AND2; level0prev NOR2;
      NOR2                                                    five command clusters AND2)
2     decision 6 SDFHx1, 4 SDFHx3, 10 NOR2, 16 AND2;          3 FAIL lines (command AND2)
      command 4 AND2; previous 4 NOR2
3     command 8 AND2                                          1 FAIL line (level 2 OR2, 4 of 6
                                                              taken)
4     decision 8 OR2                                          PASS, 59 functions judged
===== ======================================================= ================================

The same stage on the rebuilt first 1.1 pool stops at nine places, both
AOI21x1 of every level cluster among them (review row P4). ``make
eco-pool-fault`` (half of level 0's AOI21x1 removed from run 25's base)::

    PASS rejected with exit 1: FAIL pool gates: level0 AOI21, 2 in the pool, 2 used, 0 left (at least 2)

``make eco-spare-distance`` on the routed ECO revision::

    spare_distance: 136 spares, farthest 26.41 um from its place, worst setup slack through a spare 88.7 ps (SS)

The one tie whose loads were all taken now keeps its net
(``eco: spare_level2_low_18 keeps only its tie``), and ``frozen`` reads 0
cells removed.

The flow's figures moved with the pool's counts while the tree stayed
the same: base setup +44.8, +41.7, +8.7 and +29.3 ps in the four rounds
(hold +14.0 to +15.1 ps). The +8.7 ps round had its worst path at the
level controller's result-to-victim path; it was not read further, since the
next round's counts were needed for the pool rule anyway. The final base
reads +29.3 ps and +15.1 ps in the flow, the ECO revision +29.1 and
+15.0 ps, with no hold miss left for the ECO's spare buffers.

Sign-off
--------

``pre_bank``, rebuilt byte for byte, without ``--record``, 4 cores, 36
minutes beside the flow runs::

    SIGNOFF PASS pre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Base top, whole, ``--record``, 8 cores, 47.4 minutes::

    SIGNOFF PASS lancetfish_pre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        36 of 36 items passed
          setup/func/SS  0.038181 ns, u_bank_l3_w0/res_data[36] to g_level[3].u_level_ctrl.result[0][36]$_DFF_P_/D
          hold/func/FF   0.013966 ns, g_level[3].u_level_ctrl.entry_key[3][11]$_DFFE_PP_/QN to g_level[3].u_level_ctrl.entry_key[2][17]$_DFFE_PP_/SI
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk   0.016775 ns (at most 0.05595), 0 of 143 port registers over
          slew/func/TT            28.429 ps (at most 60), 0 of 10825 pins over
    PASS  ir           2 of 2 items passed
          drop/VDD     1.5084 % (at most 2), 10.6 mV at u_bank_l2_w0 (202.452, 89.37)
          drop/VSS     1.4147 % (at most 2), 9.9 mV at u_bank_l3_w1 (1029.59, 89.37)
    PASS  mutants      2 of 2 items passed
          all 90 % (at least 85), 27 of 30 caught; control 80 % (at least 70), 16 of 20 caught
    PASS  power        4 of 4 items passed
          total 369.8 mW on the run test=workload, mode func, corner TT
    PASS  routing      6 of 6 items passed (0 of 88694 signal nets open, 0 violations)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed (build/signoff/pre_bank/report.json says PASS)
    figures: cell_area_um2=12261 wire_length_um=1.4021e+06 power_mw=369.82 setup_slack_ns=0.038181
             hold_slack_ns=0.013966 timed_endpoints=46855

A first whole run of the ECO revision was killed by the machine's
out-of-memory guard after nine minutes, while a ``--only slack`` run on the
first 1.1 pool and a GDS comparison ran beside it; it wrote no figures. It
was run again alone, whole, ``--record``, 8 cores, 49.6 minutes::

    SIGNOFF PASS lancetfish_pre_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       6 of 6 items passed
          ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes
    PASS  goals        7 of 7 items passed
          cells_added 0 (at most 150), cells_moved 0 (at most 400),
          cells_removed 0 (at most 0), cells_resized 0 (at most 0)
    PASS  slack        36 of 36 items passed
          setup/func/SS  0.038324 ns, u_bank_l3_w0/res_data[36] to g_level[3].u_level_ctrl.result[0][36]$_DFF_P_/D
          hold/func/FF   0.013976 ns, the same scan path as the base
    PASS  ir           drop/VDD 1.5084 %, drop/VSS 1.4147 %
    PASS  mutants      27 of 30 caught, control 16 of 20
    PASS  power        total 369.8 mW on the run revision=eco,test=workload
    figures: nets_rerouted 313, wire_length_um=1.4052e+06 power_mw=369.83 timed_endpoints=46887

Own checks: ``make own-checks`` 12 of 12 and ``make own-checks-eco`` 12 of
12, ``clocks-top`` included::

    PASS lancetfish_pre clk: insertion delay 780.7 to 836.1 ps (mean 799.0, target 1100) at 10122 flops, skew 55.3 ps (target 112)
    PASS u_bank_l2_w0 clk: partition leaves at 763.1 ps against the top's mean of 799.0 ps (within 56.0)
    PASS u_bank_l2_w1 clk: partition leaves at 821.7 ps against the top's mean of 799.0 ps (within 56.0)
    PASS lancetfish_pre hclk: insertion delay 487.4 to 507.6 ps (mean 501.7, target 1100) at 703 flops, skew 20.2 ps (target 112)

The seven hand-planted ECO faults were not simulated again: the RTL and
bench patches did not change.

Before and after
----------------

Base and ECO 1.0 from run 21 (sign-off) and runs 13, 14 and 21 (own
checks); the first 1.1 pool from runs 23 (base sign-off, recorded figures)
and 24; run 25 as above. Own clock figures are at SS on the flow's
extraction.

==================================== ============== ============== ============== ============== ============== ==============
Figure                               Base 1.0       ECO 1.0        Base 1.1 (23)  ECO 1.1 (24)   Base 1.1 (25)  ECO 1.1 (25)
==================================== ============== ============== ============== ============== ============== ==============
Top cells placed (sign-off)          85,766         85,876         89,293         89,293         86,883         86,883
Setup, sign-off, SS                  +40.6 ps       +40.6 ps       +33.2 ps       +33.3 ps       +38.2 ps       +38.3 ps
Hold, sign-off, FF                   +14.1 ps       +12.8 ps       +13.9 ps       +8.8 ps        +14.0 ps       +14.0 ps
Flat setup / hold (own, SS / FF)     +19.2 / +6.5   +19.2 / +6.5   +35.9 / +6.5   +36.0 / +6.5   +29.3 / +6.5   +29.1 / +6.5
Top clk insertion, own               764.6-823.7    764.9-824.6    848.3-920.5    848.5-920.9    780.7-836.1    781.0-836.4
Top clk skew, own (112 ps)           59.1 ps        59.7 ps        72.2 ps        72.4 ps        55.3 ps        55.4 ps
Partitions from the top's mean       -23.1 to       -23.4 to       -65.4 to       -65.7 to       -35.9 to       -36.3 to
(56 ps, own)                         +29.8          +29.4          -45.2          -45.5          +22.7          +22.3
Power, workload, TT, whole block     369.2 mW       369.2 mW       370.3 mW       370.3 mW       369.8 mW       369.8 mW
Static drop VDD / VSS                1.51 / 1.41%   1.51 / 1.41%   not kept       1.51 / 1.41%   1.51 / 1.41%   1.51 / 1.41%
SLVT share (own, 28%)                12.3%          12.3%          13.7%          13.7%          12.3% (top     12.3%
                                                                                                 6.9%)
Spare cells, ties                    -              -              474, 121       474, 121       750, 193       750, 193
Spares used                          -              -              -              136            -              136
frozen: added, removed, moved,       -              114, -, 0, -   -              0, 7, 0, 0     -              0, 0, 0, 0
resized
Nets routed again (frozen)           -              -              -              303            -              313
==================================== ============== ============== ============== ============== ============== ==============

Cells placed fall from 89,293 to 86,883 with 276 more spare cells and
72 more ties, so the flow's own additions (tree, repair and hold buffers)
fell by about 2,760; with the tree of 1.0 the hold repair after the tree
needed fewer buffers. That split was not counted by kind.
