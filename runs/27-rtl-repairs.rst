Run 27: three RTL repairs, both revisions laid out again
========================================================

Run 27 repaired three faults of the RTL that both revisions had (commit
32a559a), rebuilt the partition, the base top and the ECO revision from
RTL with 8 threads, mended what the new layouts broke (commit 961d756),
and ran the project's own checks on both revisions and the sign-off
command on all three configurations with ``--record``.

The faults
----------

* **Scrub under a flood.** A scrub was held back while a lookup had its
  bucket in flight and abandoned if anything wrote the bucket after its
  read. One prefix at every acceptance edge reads and writes its bucket in
  every frame, so every partition's scrub pointer stood at that bucket for
  as long as the flood lasted, and after 4,096 epochs scores came back as
  ``score >> (age mod 4096)``. The bench's flood case (4,098 epochs at
  ``EPOCH_LENGTH`` 16, four strong prefixes before it) read 1024 for the
  strong prefixes at levels 0 to 2 on the old RTL, and 1 after the repair.
* **hresetn at an acceptance edge.** The ``clk``-side copy of the
  configuration reset at the edge at which the synchronized ``hresetn``
  stopped acceptance, but ``pkt_ready`` had been registered one edge
  earlier, so that edge still took a packet, which was hashed and weighted
  with the reset seeds and weights: 1 at every level where 33 was due.
* **Stale moves.** A written move whose key was evicted again before its
  report was marked stale and its report counted nothing: level-0
  ``RELOCATIONS`` read 1 where 3 was due in the bench's case.

The repairs are described in the specification (Scrub, Clocks, modes and
resets, Relocation registers and stash). The scrub has a row of its own
and yields only to lookup writes and victim reads, which in one frame
belong to one packet and two ways, so each partition rewrites one bucket
at every tick and every bucket once every 256 epochs. Its write waits for
t+5: a first version wrote as early as t+4, where a relocation step of the
old epoch, reading at t+5, would take the new stamps as 4,095 epochs old;
this was found by reading the design before any layout was signed off,
and the bench gained a case for it. The configuration copy resets eight
edges after acceptance stops. Reports count their moves by outcome.

The workload's score trace is the same line for line (the workload has no
epoch tick). The partition synthesizes to 15,373 cells (3,608 registers)
against 16,068 (3,457): the side rows lost their scrub state and the scrub
row adds 150 flops.

What the new layouts broke, and the fixes
-----------------------------------------

* **Outline.** The partition's core is sized from its synthesized area,
  which shrank, and at the smaller core the grid stage stopped with
  PSM-0069 (SRAMs 0 and 1 cut off from ``VDD``). The floorplan settings now
  hold the freeze's core and the top's AHB and hub widths, so every die,
  pin and partition place is that of the freeze.
* **ECO pool rule.** On the new base the ECO stage stopped on its pool
  table: ``level1 AND2, 16 in the pool, 9 used, 7 left``, the same at
  level 2, and ``level2cmd0 NOR2, 2 in the pool, 2 used``. The gates in
  front of the command-valid registers sit beside a buffer that lies
  nearer the decision cluster than the command cluster. A spare now comes
  first from a cluster that keeps the rule after giving it, and the table
  passes at 70 functions.
* **Partition hold at the command inputs.** The first sign-off of the
  partition failed hold at FF by 1.5 ps at five command inputs
  (``cmd_data[77]`` to ``cmd_q[77]``), where the flow read +13.4 ps:
  sign-off's extraction put those registers' clock 14 ps later. The
  clock ECO stage's routed repair now takes the command inputs 15 ps
  earlier than their constraint; sign-off then read +6.7 ps.
* **Partition skew.** The next layout read 62.7 ps of skew in the own
  check (target 56): a slow level-4 branch put side-row flops 31 ps after
  the mean and the victim-key flops 32 ps before it. A last clock ECO
  round over every flop more than 24 ps early took it to 55.3 ps; a second
  round made it 63.6 ps and was dropped, as was an offset of 22 ps (56.3
  ps). On the final layout (with the t+5 change) the tree came out at
  42.6 ps, and the round took 4 flops' leaves, to 40.6 ps.
* **Own scan trace.** The repair at global routing buffered a scan path
  with ``CKINVDCx20``, which the trace did not follow; it now counts clock
  inverters as inverters, and all 26 chains shift.

The last RTL change was a simulation assertion only; a second build from
the final files in another folder gave final DEFs equal byte for byte to
the signed-off ones for the partition, the base top and the ECO revision.

Results
-------

Own checks on the final layouts, 12 of 12 on each revision
(``make own-checks``, ``make own-checks-eco``)::

    PASS pre_bank clk: insertion delay 403.1 to 443.6 ps (mean 427.3, target 600) at 3608 flops, skew 40.6 ps (target 56)
    PASS lancetfish_pre clk: insertion delay 742.7 to 839.5 ps (mean 782.5, target 1100) at 10130 flops, skew 96.7 ps (target 112)
    PASS func SS setup across 8 partitions: worst slack 7.5 ps, total negative 0.0 ps
    PASS func FF hold across 8 partitions: worst slack 6.6 ps, total negative 0.0 ps

ECO revision: top ``clk`` 742.9 to 839.5 ps (mean 782.7), flat setup
+5.3 ps, hold +6.6 ps at FF. The partitions' leaves stand -37.3 to +23.6 ps
from the base top's mean. The ECO stage's pool table passes at 70
functions.

=================================== ================== ==================
Figure                              Release 1.1        Run 27
=================================== ================== ==================
partition cells, synthesized        16,068             15,373
partition placed cells              23,349             22,607
partition clock skew, own check     43.3 ps            40.6 ps
top ``clk`` insertion, own check    780.7 to 836.1 ps  742.7 to 839.5 ps
top ``clk`` skew, own check         55.3 ps            96.7 ps
flat setup, func SS                 +29.3 ps           +7.5 ps
flat hold, func FF                  +6.5 ps            +6.6 ps
top placed cells                    86,883             91,622
=================================== ================== ==================

Sign-off
--------

Partition, whole, ``--record``, 3 cores beside the base top::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF FAIL pre_bank (not signed off): 27 passed; failed: mutants

Every other check passed: setup +38.3 ps, hold +6.5 ps, power 43.7 mW.
Survivors in the new logic: the scrub's zero test in ``scrub_restamped``
(a constant bit), ``write_bucket == scrub_pointer`` in ``scrub_merge``
stuck at 0, and the capture merge of the scrub write stuck at 0; the others
are in ``pre_bank_lowest``, a clock gate and the side-row reset. They need
better bench cases; none was written in this run.

Base top, whole, ``--record``, 8 cores::

    FAIL  levels       0 of 1 items passed
            fail pre_bank: no run of its own has judged this GDS
    SIGNOFF FAIL lancetfish_pre (not signed off): 28 passed; failed: levels

``levels`` fails only because the partition's run did not pass. Setup
+0.9 ps, hold +14.0 ps, the logic check with the bit-level unread-input
entries passed, mutants passed. Its power check read 22.09 mW with 0 mW
for the partitions (the run's note: a partition's power is what its
Liberty states), against 369.8 mW in run 25, and the drop 0.81% ``VDD``;
the cause was not found, so neither figure is taken for the documents.

ECO revision, ``--only`` lock, design, size, structure, equiv, frozen,
parasitics, electrical, slack, corners, goals (no time for a whole run)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.001489 ns, u_bank_l3_w0/res_data[134] to g_level[3].u_level_ctrl.result[0][134]$_DFF_P_/D; 1 of 23336 endpoints miss

``frozen``, ``equiv`` and ``structure`` passed; ``goals`` could not judge
figures that only the left-out checks measure. Not signed off.

After the runs, the bench gained three cases in ``+test=moves`` for the
scrub survivors (a slot decaying to exactly 32 at its scrub, a hit written
between the scrub's read and write, a lookup captured at the scrub write's
edge); each fails on its mutant and the unmutated bench passes 16 of 16
(``--only design,bench``). The mutant check was not run again. The
side-row reset mutant stops the simulation on the RTL's own assertion
before any bench line, and no port-level case was found for it.
