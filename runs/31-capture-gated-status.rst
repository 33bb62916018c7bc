Run 31: the insert hold's STATUS terms gated by the capture
===========================================================

Run 30's ECO revision failed the two equivalence checks on four registers,
``u_cfg_clk.snapshot_word[7:4]``. Run 31 mends the insert hold's script
(commit 461a805), adds a bench case that reads ``STATUS`` while its fields
move (commit 0590710), and signs off all three configurations again. The
machine was a new one with an empty build folder, so every stage of the
partition, the base top and the ECO revision was built again from the
committed files, with 8 threads. The partition and the base top came out
with the figures of run 30 in every report that both runs wrote (flow
slack, own checks, sign-off figures in ``runs/signoff.csv``).

Cause
-----

The base clocks the snapshot word on the free ``clk`` tree, so synthesis
keeps the word between captures with logic in front of each D pin. For
bit 6 of the rebuilt base that is one AO32, with the load term on A1 and
the word's own output on B2::

    _098554_ AO32x1  A1 = load (capture or reset)  A2, A3 = selected[6]
                     B1 = keep                      B2 = snapshot_word[6] (through an inverter)

The script walked back from the word's D pin through buffers only and put
its OR with the ``HELD`` read term there, behind that logic. With the
``STATUS`` address held in the slave and ``HELD`` set, the OR then set the
bit at the next edge, capture or not. The RTL takes ``HELD`` into the word
only at a capture. The levels' gates of the script have the same shape, but
every register they gate that has an enable (``dec_victim``,
``dec_write_key``, ``pre_prev_bucket[1:0]`` of each level) is behind a clock
gate on this base, where a gate in front of D is right.

Fix
---

The script now finds the word's capture condition in its own logic and
gates the ``STATUS`` term with it. Before any edit it reads the nets in
front of bits 7:4 (three cells deep, and up their buffers and inverters)
under case analysis: both reset registers off, and the synchronized
request and the acknowledge set in their four states. A net that reads 1
exactly where the two differ is the condition, and one that reads 0 there
is its inverse. It stops if it finds neither. It also checks every gate
that goes in front of the D pin of a register with an enable: a clock gate
passes, hold logic that reads the register's own output passes only for a
capture-gated term, and anything else stops the script.

The first version took the first net found, the load leaf after six
buffers of the enable's tree, and joined it into the ``STATUS`` decode
through an AND4:

========================================================= ========= =======
Version                                                   Worst, SS Spares
========================================================= ========= =======
run 30 (OR behind the hold logic, not equivalent)         +50.5 ps  150
load leaf ``net18461`` into an AND4 with the match        -175.1 ps 150
earliest net (``keep``, the AO32 output at 696.9 ps),     +51.2 ps  149
inverted polarity, in one OR4 with both resets
========================================================= ========= =======

Slack is the ECO stage's own report (flow extraction). The miss of the
second row ran from ``rst_config_n`` through the enable's buffer tree
(arriving at 1,604 ps) and four weak pool gates to ``snapshot_word[5]``
(-175.1 ps). The third row takes ``keep`` ahead of that tree and folds
the match, both resets and the capture into ``eco_status_n`` (an OR4 in
place of a NOR2, an AND2 and a NAND2), so it saves a spare. The stage's
log of the final script::

    eco: the snapshot word's capture condition is the inverse of _040064_, at 696.9 ps
    eco: eco_level0_dec_victim is clock gated with g_level\[0\].u_level_ctrl.dec_victim$_DFFE_PP_
    eco: eco_status_bit6 stands behind the hold logic _098554_ of u_cfg_clk.snapshot_word\[6\]$_DFFE_PP_, with its term gated by the capture
    eco: 0 hold misses mended with spare buffers
    eco: 149 spare cells used, 0 cells added, 0 removed, 0 moved or resized

A partial sign-off run on it (``--only lock,frozen,equiv,rtl``) passed
``equiv`` and ``rtl`` at once, and failed each only on its pending row,
which was then taken out (commit bbac567).

The bench
---------

``status_snapshots`` reads ``STATUS`` back to back under traffic and
requires each field to read as the model held it before the capture edges,
however it moves until the slave takes the word (verification plan,
STATUS snapshots). The base bench runs it in ``stash``, the ECO bench also
in ``hold``, where a flood sets ``HELD`` while the reads go on. Run 30's
ECO netlist, made again by that commit's script on this base, fails it in
the simulator, four-state from X with the kit's cell models::

    BENCH FAIL STATUS HELD of level 0 read 1 at edges 5221 to 5230, the
    model held 0 0 before edges 5224 to 5225, and moved before the slave
    took the word

The ECO bench without the case passes on that netlist. The mutant
``tests/cases/snapshot_word_follows.patch`` fails the case in both benches.

Sign-off
--------

Whole runs with ``--record``, one at a time: partition, base top, ECO
revision, at commit 0590710 for the bench and commit 461a805 for the
script.

Partition, whole, ``--record``, 10 cores (the partition's bench is the
top's, with the new case)::

    SIGNOFF PASS pre_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup +38.3 ps, hold +6.5 ps, port skew 20.5 ps, 43.75 mW, drop 0.15%,
gate-level runs 14 of 14, mutants 26 of 30 and 17 of 20, coverage 99.5% of
lines and 99.3% of branches.

Base top, whole, ``--record``, 10 cores::

    SIGNOFF PASS lancetfish_pre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

setup +67.7 ps, hold +14.3 ps, port skew 19.2 ps (``clk``) and 2.5 ps
(``hclk``), 370.9 mW, drop 1.51% (``VDD``) and 1.42% (``VSS``), gate-level
runs 24 of 24, mutants 27 of 30 and 15 of 20 (survivor 100 still among
them), coverage 99.6% and 99.5%, 54,407 logic cells.

ECO revision, whole, ``--record``, 10 cores::

    SIGNOFF PASS lancetfish_pre_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

setup +59.6 ps, hold +14.3 ps, ``equiv`` and ``rtl`` proved, ``frozen``
0 cells added, moved, removed or resized, port skew 19.1 ps and 2.5 ps,
370.9 mW, gate-level runs 24 of 24, mutants 27 of 30 and 15 of 20,
coverage 99.6% and 99.5%, 54,481 logic cells. The recorded figures of the
partition and the base top equal run 30's in ``runs/signoff.csv``; the ECO
revision's differ in setup (+59.6 against +59.9 ps) and in the last digit
of hold, power and wire length.

``make handoff`` then wrote both folders from these layouts (17 files for
the base, 20 for the ECO revision), each with its sign-off verdicts, and
its resolved constraints gave the originals' worst slack to the last digit
printed (integration notes, Hand-off).

Own checks
----------

12 of 12 on each revision (``make own-checks``, ``make own-checks-eco``),
on the layouts above::

    PASS lancetfish_pre clk: insertion delay 785.0 to 852.2 ps (mean 817.4, target 1100) at 10130 flops, skew 67.2 ps (target 112)
    PASS func SS setup across 8 partitions: worst slack 23.5 ps, total negative 0.0 ps
    PASS func FF hold across 8 partitions: worst slack 6.6 ps, total negative 0.0 ps
    PASS SLVT 12.7% of 269858 cells over the top and 8 partitions (top 4.7%, partition 16.7%), limit 28%

ECO revision: ``clk`` 785.6 to 853.1 ps (mean 818.0 ps), skew 67.5 ps,
partitions -15.7 to +15.5 ps from its mean, flat setup +23.5 ps, flat hold
+27.0 ps at SS and +6.6 ps at FF.

``make eco-spare-distance``: 149 spares, the farthest 52.15 um from its
place (level 2's ``three`` NAND), the worst setup slack through a spare
+51.2 ps at SS; 18 spares stand beyond 30 um, with +61.8 ps or more through
them. ``make layer-diff``: the same 824,091 cells in both GDS files, and
the top cell's shapes differ on M1 to M7 and V1 to V6 only.

Before and after
----------------

=================================== ================== ==================
Figure                              Run 30             Run 31
=================================== ================== ==================
ECO ``equiv`` / ``rtl``             4 registers differ every register
ECO setup / hold, sign-off          +59.9 / +14.3 ps   +59.6 / +14.3 ps
ECO spares used                     150                149
base setup / hold, sign-off         +67.7 / +14.3 ps   +67.7 / +14.3 ps
partition setup / hold, sign-off    +38.3 / +6.5 ps    +38.3 / +6.5 ps
=================================== ================== ==================

Not done
--------

The ``HELD`` case's gate-level failure was run in the simulator by hand,
not in the sign-off command's ``gatesim``, which runs the bench in
Verilator from random starts. The seven hand-planted ECO faults were not
run again. The stage ``9_stock_extract`` hashes its thread count into its
command line, so a make call with another ``THREADS`` runs it and
``9_stock_repair`` again; the final stage was not affected, since its
inputs came out the same, but two such calls side by side broke one make
run of run 31, which was then started again.
