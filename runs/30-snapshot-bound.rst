Run 30: the stash-ageing design laid out again; the ECO revision fails equivalence
==================================================================================

Run 30 laid out both revisions of the stash-ageing design again. The
partition and the base top pass sign-off; the ECO revision passes every
check but equivalence. Run 29's ECO revision had missed setup on the
snapshot crossing and had six spare pins over the slew limit. Two changes
mend those misses where they arise: the constraints now bound the snapshot
address paths by the handshake's real window (commit cf19e7d), and the
insert hold's script places its gates where the wires it adds are short
(commit 69e2846). The machine and its cache were those of run 29, and every
stage that the changes touch was built again from the committed files with
8 threads; the partition's netlist and layout did not change (final DEF and
views equal by md5 to run 29's).

Why run 29's ECO revision missed
--------------------------------

Sign-off read -19.9 ps at SS from ``u_ahb_slave.snapshot_address[1]`` to
``u_cfg_clk.snapshot_word[6]`` under the bound of one ``clk`` period
(1,119 ps) that the constraints gave every ``hclk``-to-``clk`` path. The
path crossed the die about four times: 25 buffers, most of them driving
20 to 39 fF. The placer had put the configuration and AHB logic some
240 um west of the hub, between partitions, to meet that bound, and the
insert hold's ``STATUS`` OR and decode then lengthened it. The six slew
misses sat on the other end of the same cause: the ``HELD`` bits and the
configuration reset ran 300 to 400 um from a pool ``BUFx4`` in the hub to
the ``STATUS`` NOR gates beside the snapshot word (``eco_held0_drive_y``:
310 um on M6 and 88 um on M7, 486 ps at ``spare_config_nor2x1_20/B``).

The bound
---------

The slave launches the snapshot address at the ``hclk`` edge that toggles
the snapshot request, and changes it only with the next toggle. The
``clk`` side captures the selected word at the edge after the request
leaves its two-flop synchronizer, which is two ``clk`` edges after the
first stage took the toggle. The address paths therefore have two ``clk``
periods (2,238 ps), less the skew between the two ``hclk`` flops and
between the two ``clk`` flops; the constraints bound them to 2,000 ps and
keep one period for every other crossing path (specification, Crossings).
The assertion ``snapshot_address_settled`` in ``pre_cfg_clk`` checks at
every capture that the address equals its value two ``clk`` edges before.

* The top's bench with it (``--only design,bench``): 16 of 16 items pass.
* With ``tests/cases/snapshot_address_late.patch`` on a copy of the RTL
  (the slave's address register follows its request one ``hclk`` edge
  later), all 12 runs fail on the assertion while the scores still match
  the model::

      %Error: pre_cfg_clk.sv:228: Assertion failed in lancetfish_pre_tb.dut.u_cfg_clk:
      snapshot address changed within two clk edges of its capture

* On run 29's base layout, timed with the stock extractor's parasitics,
  the snapshot paths read +883.8 ps under the new bound, where they read
  +2.8 ps under the old (sign-off +3.0 ps).

The repair stages' ECO margins follow the bound (40 ps inside it for the
snapshot word, 100 ps for ``STATUS`` bits 7:4). With the bound, synthesis
gave the top 54,407 logic cells (54,813 in run 29) and the placer put the
configuration and AHB clusters at x = 505 and 496 um, at the hub's west
edge, where run 29 had them at 263 and 258 um. The top's ``clk`` tree came
out 100 ps shorter (mean 817.4 ps against 933.1 ps at the flops) and its
SLVT share fell from 15.4% to 4.7%.

A relay cluster of pool buffers halfway between the hub and the
configuration block was tried first for the long ``HELD`` wires; on the new
placement the configuration block stands in the hub and the cluster would
have served nothing, so it was taken out before the layout was finished.

The insert hold on the new base
-------------------------------

The script as it stood gave -152.2 ps at SS (flow extraction) from level
1's ``result[1][199]`` to its ``increment[6]`` (``VICTIMS``): one
``NAND2x1`` drove the held miss to three AND gates up to 60 um apart
(341 ps slew, 169 ps), and the ``VICTIMS`` gate stood at the start of the
flop's input chain, whose two buffers then ran 135 um down to the flop.
Each step below was read at the ECO stage's own timing report, about 25 s
a try:

======================================================== ========== =========
Change to the script                                     Worst      Spares
======================================================== ========== =========
as in run 29                                             -152.2 ps  142
a gate in front of a chain stands beside the buffer it   -165.4 ps  142
goes in front of, not beside the chain's driver
a ``BUFx4`` after the held-miss NAND                     -73.6 ps   146
the three held-miss gates go in where their chains pass  +1.4 ps    146
nearest the miss signal's source
a NAND of its own beside each of the three gates, no     +46.9 ps   150
``BUFx4`` (16 spare pins over the slew limit on ``hold``)
``hold`` made by an ``INVx2``                            +50.5 ps   150
======================================================== ========== =========

A ``BUFx4`` after the ``hold`` inverter, tried before the ``INVx2``, met
the slew limit but took 154 spares, over the script's budget of 150. Each
``HELD`` bit's three gates now want the place of its flop, and the script
stops if a spare's pin is over a slew, capacitance or fanout limit on its
extracted wires; run on the report of run 29's routed edit, that test names
nine spare pins. The final ECO stage: +50.5 ps setup, +15.0 ps hold,
no spare pin over a limit, 150 spares (level clusters 127, ``config`` 11,
``ahb`` 8, ``ingress`` 4), the pool rule met at 74 functions, no cell
added, removed, moved or resized. ``make eco-spare-distance``: the worst
path through a spare +50.5 ps (level 1's ``write_valid1``), the farthest
spare 52.2 um from its place (level 2's ``three`` NAND, +535.5 ps), and
the eighteen spares beyond 30 um with +62.2 ps or more.

The bench
---------

The whole sign-off run of the base top at commit 69e2846 (stopped by its
``levels`` check, below) left survivor 100 in the top's control draw,
reported as level 0's ``rst_n`` stuck at 0 in the logic of
``entry_score``. A third round of the ``stash`` run, in which v returns from
the stash 8 epochs after its stamp and must score its decayed score plus
its weight (stamped at epoch 3, back at epoch 11), was written for it
(commit 045bdfc), and the bench passes with it, 16 of 16 items. A
``--only design,bench,mutants`` run on that bench still left survivor 100;
read in the mutated netlist, the mutant stops only the ageing clear of
level 0's stash entry 9 (``entry_score[9]``), while v waits in another
entry. No case for the other entries' clears was written in run 30.

Flow figures
------------

Final stage, SS setup / FF hold, flow extraction: base +77.1 / +15.0 ps,
ECO revision +50.5 / +15.0 ps. The base on the stock extractor's
parasitics (stage ``9_stock_repair``): +67.4 / +14.2 ps. A partial sign-off
run of the ECO revision (``--only lock,frozen,slack,electrical``, 6 cores)
before the whole runs: setup +59.9 ps, hold +14.3 ps, no pin over a
limit, ``frozen`` 0 cells changed.

Own checks
----------

12 of 12 on each revision (``make own-checks``, ``make
own-checks-eco``)::

    PASS pre_bank clk: insertion delay 403.1 to 443.6 ps (mean 427.3, target 600) at 3608 flops, skew 40.6 ps (target 56)
    PASS lancetfish_pre clk: insertion delay 785.0 to 852.2 ps (mean 817.4, target 1100) at 10130 flops, skew 67.2 ps (target 112)
    PASS lancetfish_pre hclk: insertion delay 452.4 to 460.6 ps (mean 457.7, target 1100) at 703 flops, skew 8.2 ps (target 112)
    PASS func SS setup across 8 partitions: worst slack 23.5 ps, total negative 0.0 ps
    PASS func SS hold across 8 partitions: worst slack 27.3 ps, total negative 0.0 ps
    PASS func FF hold across 8 partitions: worst slack 6.6 ps, total negative 0.0 ps
    PASS SLVT 12.7% of 269858 cells over the top and 8 partitions (top 4.7%, partition 16.7%), limit 28%

The partitions' leaves stand -15.3 to +16.1 ps from the base top's mean.
ECO revision: ``clk`` 785.6 to 853.1 ps (mean 817.9 ps), skew 67.5 ps,
partitions -15.7 to +15.6 ps, flat setup +23.5 ps, flat hold +6.6 ps at
FF. The flat figures lie inside ``u_bank_l3_w0`` in both revisions, as in
run 29. The ECO bench on the patched sources (``make ci-function-eco``):
16 of 16 items, the stash-ageing case among them.

Before and after
----------------

=================================== ================== ==================
Figure                              Run 29             Run 30
=================================== ================== ==================
top logic cells (sign-off ``size``) 54,813             54,407
top placed cells                    93,428             89,002
top ``clk`` insertion, own check    883.6 to 970.5 ps  785.0 to 852.2 ps
top ``clk`` skew, own check         86.9 ps            67.2 ps
partitions against the mean         -16.2 to +49.7 ps  -15.3 to +16.1 ps
SLVT share, own check               16.2%              12.7%
base setup / hold, sign-off         +3.0 / +8.1 ps     +67.7 / +14.3 ps
ECO setup / hold, sign-off          -19.9 / +8.0 ps    +59.9 / +14.3 ps
ECO spares used                     141                150
farthest spare from its place       107.3 um           52.2 um
power, workload, TT                 372.0 mW           370.9 mW
=================================== ================== ==================

``make layer-diff``: the same 824,091 cells in both GDS files, 1,633 via
placements only in the base and 3,965 only in the ECO revision, and the
top cell's shapes differ on M1 to M7 and V1 to V6 only.

Sign-off
--------

Whole runs with ``--record``, one at a time, in the order that the
``levels`` check needs (a configuration's ``levels`` check reads the
partition's report and fails when a file that run read has changed since).
A first whole run of the base top at commit 69e2846, made before the
partition's, passed every check but ``levels`` (the partition's report of
run 29 predates the assertion in ``pre_cfg_clk.sv``); its figures equal
those below.

Partition, whole, ``--record``, 7 cores (bench of commit 045bdfc; netlist
and layout as in runs 28 and 29)::

    SIGNOFF PASS pre_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup +38.3 ps, hold +6.5 ps, port skew 20.5 ps, 43.75 mW, drop 0.15% on
each rail, gate-level runs 14 of 14, mutants 26 of 30 and 17 of 20,
coverage 99.5% of lines and 99.3% of branches.

Base top, whole, ``--record``, 10 cores::

    SIGNOFF PASS lancetfish_pre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

setup +67.7 ps at SS (``u_bank_l3_w1/res_data[168]`` to level 3's
``result[1][168]``), hold +14.3 ps at FF, port skew 19.2 ps ``clk`` and
2.5 ps ``hclk``, 370.9 mW, drop 1.51% ``VDD`` and 1.42% ``VSS``, 54,407
logic cells, gate-level runs 24 of 24, mutants 27 of 30 and 15 of 20,
coverage 99.6% of lines and 99.5% of branches.

ECO revision, whole, ``--record``, 10 cores::

    FAIL  equiv        5 of 6 items passed, 672 s
            fail registers: 4 of 10823 registers' next states differ from the synthesised netlist:
                 u_cfg_clk.snapshot_word[4], u_cfg_clk.snapshot_word[5], u_cfg_clk.snapshot_word[6], u_cfg_clk.snapshot_word[7]
    FAIL  rtl          5 of 6 items passed, 2147 s
            fail registers: 4 of 10819 registers' next states differ from the RTL: (the same four)
    SIGNOFF FAIL lancetfish_pre_eco (not signed off): 28 passed; failed: equiv, rtl; not applicable: antenna, rebuilt, faults, record

The other checks pass: setup +59.9 ps at SS, hold +14.3 ps at FF, no pin
over a slew or load limit, ``frozen`` 0 cells added, removed, moved or
resized (334 nets routed again), port skew 19.1 ps ``clk`` and 2.6 ps
``hclk``, 370.9 mW, drop 1.51% and 1.42%, 54,481 logic cells, DRC and LVS
clean, gate-level runs 24 of 24, mutants 27 of 30 and 15 of 20, coverage
99.6% and 99.5%.

The cause, read in the netlists: in the new base the snapshot word's flops
hang on a free ``clk`` leaf (``clknet_leaf_317_clk`` for bit 6), and the
logic that keeps the word between captures sits in front of D (bit 6's D
comes from an ``AO32x1`` that also takes the flop's own output). The
insert hold's ``STATUS`` OR drives D after that logic, so with a ``HELD``
bit set and the ``STATUS`` address held, bits 7:4 rise between captures,
where the RTL changes the word only at a capture. The ECO script must put
the OR in front of the hold logic, or gate its ``STATUS`` term with the
capture condition; neither was done in run 30. The two failed items stand
in ``signoff/pending``. The ECO bench's gate-level runs pass because no run
reads ``STATUS`` after a ``HELD`` bit rose without a new capture.
