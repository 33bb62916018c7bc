Run 23 and 24: release 1.1 base with the spare pool, metal-only insert hold
===========================================================================

Run 23 is the sign-off command's whole run on the base top of commit
5403b07 (spare pool), with ``--record`` and 8 cores:
``SIGNOFF PASS lancetfish_pre: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. It rewrote the base rows of ``runs/signoff.csv``.
The machine it ran on was replaced before its report was copied, so only
its verdict line and the recorded figures are kept.

Run 24 rebuilt everything from committed files on the new machine (commit
50e1262, empty build folder), with 8 threads: the partition, the base top
1.1, the ECO revision (``make top eco eco-views top-views``), then
``make own-checks``, ``make own-checks-eco`` and ``make handoff`` with 4
threads, the sign-off command on the ECO revision (twice, see below) and on
``pre_bank``, and the seven hand-planted faults of run 22 on the ECO bench.
The base top's whole sign-off was not run again here.

Rebuild
-------

The base top's flow figures and pool equal those of run 23's database:
setup +35.9 ps, hold +14.8 ps (flow extraction), and
``reports/spares.txt`` reads 474 spare cells and 121 ties in the same eight
clusters at the same places. The final DEFs were not compared by hash,
since run 23's are gone with its machine. The base 1.0 flow read +19.2 ps
of setup and +14.8 ps of hold on the same stages.

The ECO script on that database::

    eco: 0 hold misses mended with spare buffers
    eco: 136 spare cells used, 0 cells added, 0 removed, 0 moved or resized

and the flow's timing after it: setup +36.0 ps, hold +14.8 ps, 0 routing
violations on the changed nets.

Sign-off
--------

The ECO revision's first run failed ``levels`` ("no run of its own has
judged this GDS", since the partition had not been signed off on this
machine) and ``record``: its ``power`` check read 21.19 mW, the top's own
cells only, against 369.21 recorded. The top's power and drop figures take
the partitions' share from the partition's own run, so both are figures of
the whole block with its eight partitions only when the partition's report
is there. ``frozen`` passed in that run, ``base_layers`` included (excerpt
below). The partition's run then passed::

    SIGNOFF PASS pre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(setup +70.9 ps, hold +10.0 ps, 43.64 mW, drop 0.147%, 18.6 minutes), and
the ECO revision was run again whole with ``--record``:

::

    SIGNOFF PASS lancetfish_pre_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  bench        16 of 16 items passed
    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD     1.5084 % (at most 2), 10.6 mV at u_bank_l2_w0 (202.452, 89.37)
          drop/VSS     1.4147 % (at most 2), 9.9 mV at u_bank_l3_w1 (1029.59, 89.37)
    PASS  mutants      2 of 2 items passed
          all 90 % (at least 85), 27 of 30 caught
          control 80 % (at least 70), 16 of 20 caught
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
          cells_added 0 (at most 150), cells_moved 0 (at most 400)
    N/A   record       16 figures were written to runs/signoff.csv, not compared

It took 43.8 minutes. Its figures: setup +33.3 ps (SS), hold +8.8 ps (FF),
370.31 mW for the whole block, 46,855 timed endpoints, wire length
1.3959 m; they are the ECO rows of ``runs/signoff.csv`` now.

``frozen`` in the ECO runs::

    PASS  frozen       6 of 6 items passed
          ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes
    figures: cells_added 0, cells_moved 0, cells_resized 0, cells_removed 7, nets_rerouted 303

The seven cells that ``frozen`` counts as removed are spare tie cells all of
whose loads the ECO claimed. The script deletes their emptied nets, so the
ties stay in place, in the GDS and in the netlist, with no connection;
``base_layers`` reads no change. The figure is not a goal. Keeping each
emptied net on its tie would make it read 0; that was not tried.

Before and after
----------------

Base 1.0 from run 21 (sign-off) and runs 13, 14 and 21 (own checks); base
1.1 from run 23 (sign-off, recorded figures) and run 24 (own checks, flow);
the ECO's hold at sign-off, +8.8 ps, is 5.1 ps under the base's; its path was not read.
ECO 1.1 from run 24.

================================= ===================== ===================== =====================
Figure                            Base 1.0              Base 1.1              ECO 1.1
================================= ===================== ===================== =====================
Top cells placed (sign-off)       85,766                89,293 (run 24, ECO   89,293
                                                        has the same cells)
Top cell area                     12,224.9 um2          12,446.5 um2          12,446.5 um2
Setup, sign-off, SS               +40.6 ps              +33.2 ps              +33.3 ps
Hold, sign-off, FF                +14.1 ps              +13.9 ps              +8.8 ps
Flat setup / hold (own, SS / FF)  +19.2 / +6.5 ps       +35.9 / +6.5 ps       +36.0 / +6.5 ps
Top clk insertion, own (SS)       764.6 to 823.7 ps     848.3 to 920.5 ps     848.5 to 920.9 ps
Top clk skew, own (112 ps)        59.1 ps               72.2 ps               72.4 ps
Partitions from the top's mean    -23.1 to +29.8 ps     -65.4 to -45.2 ps     -65.7 to -45.5 ps
(56 ps, own)                                            (three beyond 56)     (three beyond 56)
hclk insertion, skew (own)        -                     450.5 to 472.4, 21.9  450.6 to 472.4, 21.8
Power, workload, TT, whole block  369.2 mW              370.3 mW              370.3 mW
Static drop VDD / VSS             1.51 / 1.41%          not kept (run 23)     1.51 / 1.41%
SLVT share (own, 28%)             12.3%                 13.7% (top 11.2%)     13.7% (top 11.2%)
Timed endpoints (sign-off)        46,735                46,823                46,855
Wire length                       1.3927 m              1.3931 m              1.3959 m
================================= ===================== ===================== =====================

The spare flops add 44 clock sinks and 88 timed endpoints. The pool is
595 of the 3,527 more placed cells and 60.55 um2 of the 221.6 um2 more
cell area; the rest is the flow's response to the new placement (tree,
repair and hold buffers), which was not broken down by kind. Setup at sign-off fell by
7.3 ps; the worst path was not read.

Open: the own clock check
-------------------------

``make own-checks`` passes 11 of 12 on each revision; ``clocks-top``
fails. The top's own clk flops now arrive at 848.3 to 920.5 ps (mean
890.7 ps), and three partitions' flops at 825.3 (``u_bank_l0_w0``), 829.8
(``u_bank_l2_w0``) and 826.6 ps (``u_bank_l2_w1``), 60.9 to 65.4 ps before
that mean, where the specification allows 56. In release 1.0 the top's
flops spread 764.6 to 823.7 ps and every partition stood within -23.1 to
+29.8 ps. The clock-tree stage's log shows the cause at placement: the
builder left every partition 67.8 to 94.3 ps before the mean of the top's
clk flops (945.5 ps on placement estimates), where in run 13 it left them
26 to 59 ps after it. The flow's balancing step only takes a buffer away
from a partition that is late, so nothing moved an early one. The 44
spare flops are the only new sinks, so the tree's new shape comes from
them; which branch grew was not read. The sign-off ``clocks`` check passes
(its port-skew and arrival items, 16 of 16 in the ECO run).

A fix would change the base's clock-tree stage (a delay buffer in front of
an early partition's clock pin, as the partition's clock ECO does for its
early port registers, or the spare flops on a leaf of their own), and then
needs the base top, the ECO revision and both sign-offs again. It was not
made in this run.

Faults planted by hand
----------------------

Each of the seven faults of run 22, the same one-line edits in a clone of
commit 5403b07 after ``make eco-sources``, run with
``signoff run signoff/lancetfish_pre_eco.toml -j 4 --only design,bench``,
two clones at a time. All seven fail; fault 6, the survivor of run 22,
now fails ``hold_resets``:

===== ======================================== ============== =========================================================
Fault Edit                                     Bench          First failure
===== ======================================== ============== =========================================================
1     hold never sets (count above 4)          14 of 16       ``stash``: packet 73 scores 1 against 2
2     hold ends at two entries, not one        15 of 16       ``hold_resets``: packet 59 scores 12 at /64 against 8
3     ``HELD`` follows the flag, not sticky    14 of 16       ``stash``: ``HELD`` of level 0 reads 0, the model holds 1
4     held decision's write not masked         15 of 16       ``stash``: packet 73 scores 17 against 2
5     stash hit taken as a held miss           15 of 16       ``stash``: packet 67 scores 1 against 3
6     held decision still forwarded            15 of 16       ``hold_resets``: packet 56 scores 12 at /64 against 8
7     ``HELD`` never cleared                   15 of 16       ``hold_resets``: ``HELD`` of level 0 reads 1, the model holds 0
===== ======================================== ============== =========================================================

Hand-off
--------

``make handoff`` wrote both folders. The hand-off SDC check reads each
revision's final database with the flow's own extraction (``final.spef``),
not the sign-off's, so its figures are the flow's:

======== ===== ============ ============ ============ ============
Revision Mode  Setup, SS    Hold, SS     Setup, FF    Hold, FF
======== ===== ============ ============ ============ ============
Base 1.1 func  +35.851      +39.292      +139.879     +14.774
Base 1.1 shift +3879.149    +39.292      +3920.879    +14.774
ECO 1.1  func  +36.002      +39.292      +139.204     +14.774
ECO 1.1  shift +3878.490    +39.292      +3920.204    +14.774
======== ===== ============ ============ ============ ============

The copies and the original constraints give the same figures in every row.
