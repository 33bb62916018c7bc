Run 20: figures of the ECO revision recorded
============================================

Working checkout at commit 66ab705, build folder holding the ECO
revision's final database (the one of runs 17 and 18) and the partition's
sign-off report of run 19, so that the partitions' power is counted.

A whole run of ``signoff/lancetfish_pre_eco.toml --record`` was started
alone on the machine. With the command's default of all 15 cores it
compiled the bench, activity, coverage and mutant simulators at once (four
builds of ``make -j 4``) and ran out of the machine's 47 GB about eight
minutes in; the kernel killed its sign-off process (exit 137) after
``lock``, ``size``, ``structure``, ``crossings`` and ``design`` had passed::

    Out of memory: Killed process 30277 (python3) total-vm:12628292kB, anon-rss:8872212kB

The figures that ``record`` keeps come from ``bench``, ``size``,
``placement``, ``slack``, ``exceptions``, ``constrained`` and ``power``, so
they were recorded in a run limited to those checks and ``routing``, on 8
cores::

    signoff run signoff/lancetfish_pre_eco.toml -j 8 --record \
        --only bench,size,placement,routing,slack,exceptions,constrained,power

    PASS  size         2 of 2 items passed, 75 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  bench        16 of 16 items passed, 654 s
    PASS  slack        36 of 36 items passed, 910 s
    PASS  power        4 of 4 items passed, 1354 s
            note: each pre_bank counts with the 43.63 mW of its own run
    PASS  routing      6 of 6 items passed, 1910 s
    PASS  exceptions   3 of 3 items passed, 2015 s
    PASS  constrained  19 of 19 items passed, 2015 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL lancetfish_pre_eco (not signed off): 8 passed

It took 34 minutes, and the machine's memory in use peaked at 28.8 GB
(sampled every 10 s). ``make signoff`` now gives each sign-off run 8 cores
(``SIGNOFF_JOBS``).

Recorded figures of the ECO revision beside the base's (run 14):

=============================== ============== ==============
Figure                          Base (run 14)  ECO revision
=============================== ============== ==============
setup slack, SS                 +40.6 ps       +40.6 ps
hold slack, FF                  +14.1 ps       +12.8 ps
power, workload, TT             369.18 mW      369.21 mW
synthesized cells (``size``)    54,080         54,172
cell area                       12,224.9 um2   12,239.9 um2
wire length                     1,392,730 um   1,397,020 um
timed endpoints                 46,735         46,799
exceptions, excepted endpoints  21, 2,879      21, 2,879
die area                        194,545 um2    194,545 um2
rate, latency                   297.9 Mpps, 10 297.9 Mpps, 10
=============================== ============== ==============
