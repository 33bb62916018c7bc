Run 21: release 1.0
===================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
3e8e9b7, beside the shared lock, with an empty build folder. It built the
partition, the base top and the ECO revision from the committed files,
then ran the sign-off command with the release bars on ``pre_bank``,
``lancetfish_pre`` and ``lancetfish_pre_eco``, 8 cores each and one at a
time, and last the project's own checks on both revisions. It started at
23:52 and ended at 03:40 with exit status 0.

The layouts took 11 minutes. Their final DEFs, and the ECO's synthesized
netlist, equal those of the working checkout byte for byte (sha256), so the
databases are those that runs 14, 18 and 20 measured. The machine's memory
in use peaked at 40.4 GB (sampled every 10 s), against 47 GB, early in
the ECO revision's run while its simulators were compiled. Seven faults
were planted by hand in the ECO logic and simulated one at a time beside
the layouts and the partition's run (run 22).

Verdicts
--------

::

    SIGNOFF PASS pre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lancetfish_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lancetfish_pre_eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 27 minutes, the base top's 82 (``drc`` alone
about 25 of them, after ``mutants`` at 73), the ECO revision's 100 (``drc`` done at 5,992 s).
``lock`` applies in all three (2 of 2 items at both levels, 1 of 1 in the
ECO configuration, whose locked part is the limits file it includes). Not applicable, in the
command's own words: ``frozen`` "the configuration freezes nothing" (base
and partition), ``antenna`` "the kit has no antenna rules", ``rebuilt`` "no
[[rebuilt]] view is listed", ``levels`` "no macro is a hardened block with
a gds and no netlist" (partition), ``faults`` "no [[fault]] is listed for
this run".

Base top, some lines of the report::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD     1.508 % (at most 2), 10.6 mV at u_bank_l2_w0 (202.452, 89.37)
          drop/VSS     1.4144 % (at most 2), 9.9 mV at u_bank_l3_w1 (1029.59, 89.37)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
          die_area_um2 1.9454e+05 (at most 1.9454e+05)
    PASS  record       18 of 18 items passed

ECO revision, some lines of the report::

    PASS  lock         1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
          ports, pins, pin_order, outline, clock_tree: 0 changes
          listed: 0 frozen.except names that match no change
    PASS  bench        16 of 16 items passed
    PASS  coverage     6 of 6 items passed
          lines 99.818 % (at least 90), 1095 of 1097 covered
    PASS  mutants      2 of 2 items passed
          all 90 % (at least 85), 27 of 30 caught
          control 80 % (at least 70), 16 of 20 caught
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD     1.508 % (at most 2), 10.6 mV at u_bank_l2_w0 (202.452, 89.37)
          drop/VSS     1.4144 % (at most 2), 9.9 mV at u_bank_l3_w1 (1029.59, 89.37)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
          cells_added 114 (at most 150)
          cells_moved 0 (at most 400)
          die_area_um2 1.9454e+05 (at most 1.9454e+05)
    PASS  record       18 of 18 items passed
          setup_slack_ns 0.040641, recorded as 0.040641 (within 0.0224)
          hold_slack_ns 0.012841, recorded as 0.012841 (within 0.0224)

Figures
-------

=================================== ===================== =====================
Figure                              Base                  ECO revision
=================================== ===================== =====================
setup slack, SS                     +40.6 ps              +40.6 ps
hold slack, FF                      +14.1 ps              +12.8 ps
static drop, VDD / VSS              1.51% / 1.41%         1.51% / 1.41%
port skew at SS, clk / hclk         14.6 / 7.6 ps         14.5 / 7.9 ps
power, workload, TT                 369.2 mW              369.2 mW
cells added, moved                  -                     114, 0
placed cells (top)                  85,766                85,876
logic cells, synthesized            54,026                54,121
coverage, lines / branches          99.8% / 99.7%         99.8% / 99.7%
mutants caught                      27/30, 16/20          27/30, 16/20
gate-level runs                     24 of 24              24 of 24
=================================== ===================== =====================

The partition reads setup +70.9 ps at SS, hold +10.0 ps at FF, 0.15% of
drop, 43.6 mW, coverage 100% and 100%, mutants 26 of 30 and 17 of 20.

Own checks
----------

``make own-checks`` and ``make own-checks-eco`` pass 12 of 12 each: scan
shift through all 24 chains of the top and 2 of the partition, control
outputs known in all 400 cycles after reset, SLVT 12.3% of all placed
cells, start utilization 52.9% (partition) and 41.0% (hub), clock targets
(partition skew 43.3 ps, insertion up to 483.5 ps; top 59.1 ps and
823.7 ps in the base, 59.7 ps and 824.6 ps in the ECO revision; partitions
-23.1 to +29.8 ps and -23.4 to +29.4 ps from the top's mean), and flat
timing over all partitions (setup +19.2 ps at SS, hold +27.8 ps at SS and
+6.5 ps at FF, in both modes and both revisions).
