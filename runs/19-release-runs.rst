Run 19: release runs
====================

After run 17, each configuration was to be run alone with ``--release`` in
the same fresh clone of commit 53be465, whose build folder held run 17's
databases.

Partition
---------

``signoff run signoff/pre_bank.toml --release`` (out folder ``pre_bank``)::

    SIGNOFF PASS pre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` (2 of 2), ``size`` and the die-area goal (19,261.2 um2 against
19,262) pass under the new locked files, and ``record`` finds every figure
within 2% of run 14's: setup +70.9 ps at SS, hold +10.0 ps at FF, 23,349
placed cells, 43.6 mW, drop 0.15%, coverage 100% and 100%, mutants 26 of 30
and 17 of 20. The reasons of the checks that did not apply are the
command's own: "the configuration freezes nothing", "the kit has no
antenna rules", "no [[rebuilt]] view is listed", "no macro is a hardened
block with a gds and no netlist" and "no [[fault]] is listed for this run".

Base top
--------

``signoff run signoff/lancetfish_pre.toml --release`` started while the
partition's run and the ECO revision's first record run (run 18) were
still going. It passed 18 checks (``lock`` 2 of 2, ``design``, ``size``,
``structure``, ``crossings``, ``equiv``, ``bench``, ``placement``,
``coverage``, ``electrical``, ``grid``, ``parasitics``, ``slack``,
``corners``, ``macros``, ``gatesim``, ``lvs``) and was then killed by the
kernel, which ran out of memory with three sign-off runs on the machine::

    Out of memory: Killed process 9359 (python3) total-vm:17091476kB, anon-rss:11380136kB

Its remaining checks (``power``, ``rtl``, ``mutants``, ``exceptions``,
``constrained``, ``clocks``, ``sdc``, ``ir``, ``routing``, ``drc``,
``levels``, ``goals``, ``record``) were not judged. A short run on the same
database, ``--only lock,size,placement,goals``, passed ``lock``, ``size``,
``placement`` and the die-area goal (194,545 um2 against 194,545); its two
bench goals had no figure, since the bench was left out. There was no time
for a second release run of the top alone, nor for the ECO revision's
release run. The database is the one that run 14 signed off whole.

Two top-level sign-off runs side by side need more than the machine's 47 GB
(each sign-off process reaches 11 to 12 GB, beside the simulator builds of
bench, coverage, mutants and gate-level runs), so release runs of the top
must run one at a time.
