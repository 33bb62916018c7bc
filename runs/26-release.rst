Run 26: release 1.1 from a clean checkout
=========================================

A fresh clone of commit 9f21674 (the flow of run 25 with its records and
recorded figures), with an empty build folder, 8 threads, ran ``make
signoff SIGNOFF_FLAGS=--release`` once: the partition, the base top and
the ECO revision to GDS, the sign-off command on all three configurations
with the release bars, then ``make own-checks`` and ``make
own-checks-eco``. It ended with exit status 0 after 122.9 minutes::

    SIGNOFF PASS pre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lancetfish_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lancetfish_pre_eco: 31 passed; not applicable: antenna, rebuilt, faults
    12 passed, 0 failed      (own checks, base)
    12 passed, 0 failed      (own checks, ECO revision)

``record`` passed in both top runs (17 and 18 items against the figures
that run 25 recorded), and ``signoff/pending`` is empty. The final DEFs of
the partition, the base top and the ECO revision equal those of run 25's
working build byte for byte (md5). The own clock check reads as in run 25::

    PASS lancetfish_pre clk: insertion delay 780.7 to 836.1 ps (mean 799.0, target 1100) at 10122 flops, skew 55.3 ps (target 112)
    PASS u_bank_l2_w0 clk: partition leaves at 763.1 ps against the top's mean of 799.0 ps (within 56.0)

``make top-views handoff`` in the same checkout (the release target builds
the ECO's views but not the base top's) wrote both hand-off folders, 17
and 20 files, every hand-off SDC equal to the original constraints in worst
slack (integration notes, hand-off SDC table).
