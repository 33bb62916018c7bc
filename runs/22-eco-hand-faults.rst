Run 22: hand-planted faults in the ECO logic
============================================

The sign-off mutant draw of the ECO configuration put no mutant in the new
logic (run 18), so we planted seven faults by hand, one line each, in the
patched sources of commit 3e8e9b7 (``make eco-sources``, then one edit to
``build/eco/src``) and ran the ECO bench on each::

    signoff run signoff/lancetfish_pre_eco.toml -j 4 --only design,bench --out build/signoff/trial

Each ran in a clone of its own, one at a time, while run 21 built the
layouts and signed off the partition. The clean sources pass 16 of 16
(runs 20 and 21).

===== ======================================== ========================== =========================================================
Fault Edit                                     Result                     First failure
===== ======================================== ========================== =========================================================
1     hold never sets (count above 4)          caught, ``stash``, ``hold`` packet 73 scores 1 at every level against 2
2     hold ends at two entries, not one        caught, ``hold``           level-0 ``INSERTS`` 13 against 11
3     ``HELD`` follows the flag, not sticky    caught, ``stash``, ``hold`` ``HELD`` of level 0 reads 0, the model holds 1
4     held decision's write not masked         caught, ``stash``          packet 73 scores 17 at every level against 2
5     stash hit taken as a held miss           caught, ``stash``          packet 67 scores 1 at every level against 3
6     held decision still forwarded            survives, 16 of 16         -
7     ``HELD`` never cleared                   caught, ``hold``           ``HELD`` of level 0 reads 1, the model holds 0
===== ======================================== ========================== =========================================================

Fault 6 sets ``dec_skip`` to 0, so the decision ahead is forwarded to the
next packet of the same bucket even when it was held and wrote nothing.
It changes a score only when a held miss is followed by the same prefix in
the very next packet. The ``hold`` run of release 1.0 sends each fresh
prefix twice with one packet between, so it never does that. The design is
unchanged.

After the release (commit 1f8d0ed) the ``hold`` run also sends a fresh
prefix in two consecutive packets while level 0 holds, and the monitor
checks that a prefix scored in the frame after its held miss gets its
weight alone. The same sign-off command, each run alone after run 21::

    clean ECO sources   PASS  bench  16 of 16 items passed, 466 s
    fault 6             FAIL  bench  15 of 16 items passed, 455 s
        fail run/revision=eco,test=hold,then=hold_resets: BENCH FAIL packet 56
        ... length 700 accepted at edge 1586 epoch 0: scores (p64 p56 p48 p32)
        expected {8 12 12 12} actual {12 12 12 12}

The model's own score comparison stops the run first, so the monitor's new
check was not seen to fail on its own. The other six faults were not run
again on the new bench, and neither were the base runs without
``+revision=eco``, nor a whole sign-off of the ECO configuration.
