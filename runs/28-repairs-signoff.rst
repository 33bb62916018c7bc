Run 28: the repaired design signed off
======================================

Run 28 took the layouts of run 27 (the three RTL repairs after release
1.1) to sign-off: one setup margin in the top's routed ECO stage, bench
cases for the partition's surviving mutants, and the sign-off command's
whole runs with ``--record`` on the partition, the base top and the ECO
revision, one at a time, on the build folder of this machine.

The top's setup margin
----------------------

In run 27 the sign-off command read +0.9 ps of setup on the base top and
-1.5 ps on the ECO revision, both at the same endpoint: from
``u_bank_l3_w0/res_data[134]`` through 15 buffers of the level-3 bus into
``g_level[3].u_level_ctrl.result[0][134]``. The flow read +7.0 ps there
(base), so sign-off's extraction of that long path is 6 to 7 ps more
pessimistic. The top's routed ECO stage repaired setup only to 5 ps; it now
repairs to 15 ps (commit 0cb1612). On the run-27 base that resized one
cell, and the path reads +18.5 ps in the flow. The next worst path of the
ECO revision, through two spare gates of the insert hold (level 2's
``result[1][199]`` to ``increment[6]``), reads +5.2 ps in the flow and
+5.9 ps in sign-off (run 27); it is metal-only and was left as it is.

A build from RTL in a fresh clone of commit 0cb1612, with an empty build
folder and 8 threads, gave final DEFs equal byte for byte to those of this
build folder for the partition, the base top and the ECO revision.

Own checks on the final layouts, 12 of 12 on each revision (``make
own-checks``, ``make own-checks-eco``)::

    PASS pre_bank clk: insertion delay 403.1 to 443.6 ps (mean 427.3, target 600) at 3608 flops, skew 40.6 ps (target 56)
    PASS lancetfish_pre clk: insertion delay 742.7 to 839.5 ps (mean 782.5, target 1100) at 10130 flops, skew 96.7 ps (target 112)
    PASS func SS setup across 8 partitions: worst slack 18.8 ps, total negative 0.0 ps
    PASS func FF hold across 8 partitions: worst slack 6.6 ps, total negative 0.0 ps

The ECO revision's flat setup is +5.2 ps (the spare-gate path above), its
flat hold +6.6 ps at FF, top ``clk`` 742.9 to 839.5 ps (mean 782.7 ps).

The partition's mutants
-----------------------

The first whole partition run of run 28 (bench of commit e592c61, with
run 27's three scrub cases) still caught 24 of 30: the cases had been seen
failing on mutants applied by hand to the RTL, not on the sign-off's own.
Reading the sign-off's mutated netlist showed why for two of them:

* survivor 1 is the compare of slots 2 and 4 (``entry_score[2] <=
  entry_score[4]``), not of slots 2 and 3. The new case
  ``victim_by_score_order`` fills a way-0 bucket with weight 1 in slot 2,
  weight 4 in slot 3 or in slot 4 and 16 elsewhere, and a newcomer must
  take the weight-1 entry (its move is written into an empty way-1 bucket)
  and not the weight-4 one (whose way-1 bucket is full, so it would be
  dropped). It runs with the weight-4 entry in slot 3 and in slot 4.
* survivor 24 cuts the scrub merge of slot 1 only; each slot has logic of
  its own. ``hit_before_scrub_write`` now hits a slot-1 entry.

A hand-made copy of the second mutant (the merge cut in every slot) failed
an earlier case of ``+test=moves``, which is how the difference showed.
Both cases pass unmutated (``--only design,bench``, commit 0d446af), and
the whole run below catches both mutants.

The four survivors left, and what is known of them (none was proved
equivalent, and no case was written for them):

* 5, the clock of the slot-4 metadata chunk of kept row 0 stuck at 1, so
  that chunk never loads. That chunk holds slot 4's field alone. Three
  hits on slot 4 through both kept rows did not catch it, and why was not
  settled.
* 16, bit 5 of the zero written for an empty or fully decayed slot by the
  scrub. The slot stays invalid, and no output was found that reads an
  invalid slot's score.
* 18, slot 4 taken as valid for the second-lowest choice. The second is
  used only where the previous packet's slot is the lowest, and no case
  was built for it with slot 4 empty.
* 23, side row 0 set busy at reset and at every clear. Its report comes
  while the clear runs, and the level logic ignores it there, as far as
  reading shows.

Sign-off
--------

Partition, whole, ``--record``, 12 cores, commit 0d446af::

    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
            control: 80 % (at least 70), 16 of 20 caught
    SIGNOFF PASS pre_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +38.3 ps, hold +6.5 ps (FF), port skew 20.5 ps at SS, power 43.75
mW on the workload at TT, drop 0.15% ``VDD`` and 0.15% ``VSS``, lines
99.5% and branches 99.3% covered, 15,368 cells synthesized.

Base top, whole, ``--record``, 8 cores, commit 0d446af, after the
partition's run::

    PASS  levels       1 of 1 items passed
            pre_bank: build/signoff/pre_bank/report.json says PASS
    SIGNOFF PASS lancetfish_pre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.4 ps at SS, at the same endpoint as in run 27
(``u_bank_l3_w0/res_data[134]`` into level 3's result register; the flow
reads +18.5 ps there), hold +14.0 ps at FF, port skew 27.4 ps (``clk``)
and 12.0 ps (``hclk``) at SS, 54,091 logic cells synthesized, power 372.1
mW on the workload at TT with each partition counted at the 43.75 mW of
its own run, drop 1.51% ``VDD`` and 1.42% ``VSS``, lines 99.6% and
branches 99.5% covered, mutants 27 of 30 and 15 of 20, gate-level runs 24
of 24, DRC and LVS clean. This run's power check notes that each
``pre_bank`` counts with the 43.75 mW of its own run; in run 27, whose
partition run had failed, it noted that a partition's power is what its
Liberty states, and the views hold none. That is where run 27's 22.09 mW
came from.

ECO revision, whole, ``--record``, 8 cores, commit 0d446af, after the base
top's run::

    PASS  frozen       6 of 6 items passed
    SIGNOFF PASS lancetfish_pre_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +5.7 ps at SS, on the path through two spare gates of the insert
hold (level 2's ``result[1][199]`` to ``increment[6]``); the bus endpoint
that failed in run 27 is no longer the worst. Hold +14.0 ps at FF, port
skew 26.5 ps (``clk``) and 12.0 ps (``hclk``), 54,538 logic cells for the
patched RTL synthesized again, 0 cells added, moved, removed or resized
and 307 nets routed again, power 372.1 mW, drop 1.51% ``VDD`` and 1.42%
``VSS``, lines 99.6% and branches 99.5% covered, mutants 27 of 30 and 15
of 20, gate-level runs 24 of 24, DRC and LVS clean.

Not done in run 28: a release run from a clean clone (``make signoff
SIGNOFF_FLAGS=--release``), the hand-off folders, and the hand-planted
faults of the ECO logic on the repaired RTL.
