Run 18: sign-off of the ECO revision
====================================

The ECO revision's configuration (``signoff/lancetfish_pre_eco.toml``) was
run on the database of run 17's ECO stage, built again in the working
checkout at commit 53be465 (the DEF equals run 17's byte for byte), with
the patched RTL, model and bench. Three runs were made.

1. A whole run with ``--record`` beside the two release runs of run 19. The
   machine ran out of memory and the kernel killed its sign-off process
   (exit 137) after 8 checks had passed.
2. ``--only design,bench,size,placement,routing,parasitics,slack,exceptions,
   constrained,sdc,power,frozen,goals --record``: 13 passed. Its power
   figure, 20.16 mW, left out the partitions, since no run of the partition
   was in that build folder (the note says "the power of pre_bank is only
   what Liberty and power.macro_mw state"), so the recorded rows were
   discarded.
3. A whole run with ``--record``, with the partition's sign-off report of
   run 19 copied into the build folder, so that ``levels`` and the
   partitions' power can read it. It passed 27 checks::

       PASS  lock, size, structure, design, crossings
       PASS  equiv        6 of 6 items passed
       PASS  bench        16 of 16 items passed
       PASS  coverage     6 of 6 items passed
       PASS  frozen       6 of 6 items passed (clock_tree: frozen.except allows 16 changes)
       PASS  placement, parasitics, electrical (13 of 13), slack (36 of 36), corners, grid, macros
       PASS  gatesim      24 of 24 items passed
       PASS  lvs, rtl, power, constrained, exceptions, clocks (16 of 16), sdc
       PASS  mutants      2 of 2 items passed
       PASS  ir           2 of 2 items passed
       PASS  routing      6 of 6 items passed

   A CI run was then started beside it, the machine ran out of memory
   while ``drc`` ran, and the kernel killed the sign-off process::

       Out of memory: Killed process 13480 (python3) total-vm:17777024kB, anon-rss:13623604kB

   The run wrote no report and no figures.
4. ``--only drc,goals,levels`` alone on the same database::

       PASS  drc          3 of 3 items passed, 2069 s
       PASS  levels       1 of 1 items passed
       ERROR goals        0 of 5 items passed (no figure measured in this run)

   ``goals`` had passed on this database in run 2 (cells added 114 of 150,
   moved 0 of 400, die area at the bound). Every check of the ECO
   configuration has thus passed on the final ECO database, in three runs;
   no single run gives SIGNOFF PASS, and ``record`` has no rows for it.

Figures of the ECO revision, from runs 3 and 2 (the same database):

=============================== ============== ==============
Figure                          Base (run 14)  ECO revision
=============================== ============== ==============
setup slack, SS                 +40.6 ps       +40.6 ps
hold slack, FF                  +14.1 ps       +12.8 ps
cells added, removed, moved     -              114, 4, 0
nets rerouted                   -              260
placed cells (top)              85,766         85,876
logic cells, synthesized        54,026         54,121
power, workload, TT             369.2 mW       20.2 mW own cells + 8 x 43.6 mW
mutants caught                  27/30, 16/20   27/30, 16/20
gate-level runs                 24 of 24       24 of 24
=============================== ============== ==============

The mutant draw of the ECO configuration put no mutant in the new logic
(hold flag, skip flags, ``HELD``); its survivors are those of the base's
draw, listed in the verification plan. The ECO's coverage left one branch
of the level controller unreached (``pre_level_ctrl.sv`` line 565 of the
patched copy: a stale entry that is not running), the same branch that
the base's runs leave unreached at lines 548 and 549 of the base file; it
passes the bar.
