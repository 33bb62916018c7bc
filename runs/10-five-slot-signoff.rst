Run 10: both levels from a fresh clone in one make signoff
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
fed98a1, with an empty build folder and eight threads. It synthesized and
laid out both levels from RTL to GDS, ran the sign-off command on the
partition (out folder ``pre_bank``) and then on the top (``lancetfish_pre``),
and ended with the project's own checks. The partition took about 10
minutes to GDS and views, the top about 25, the partition's sign-off run 33
and the top's 67.

Verdicts::

    SIGNOFF OPEN pre_bank (not signed off): 24 passed; open: mutants, clocks
    SIGNOFF FAIL lancetfish_pre (not signed off): 25 passed; failed: gatesim, ir; open: levels
    own checks: 10 passed, 2 failed (clocks-bank, clocks-top)

============================== ================= =================
Figure                         Partition         Top
============================== ================= =================
setup slack, SS                +21.0 ps          +15.1 ps
hold slack, FF                 +0.7 ps           +13.1 ps
synthesized cells (logic)      16,060            54,026
placed cells                   26,386            87,969
die                            110.43 x 174.42   1,088.42 x 178.74
static drop                    0.40%             7.88% (stale feed points)
DRC markers beyond stock       0                 0
power, workload, TT            43.6 mW           369.2 mW
port skew, SS                  66.6 ps (open)    27.3 ps
coverage, lines and branches   100%, 100%        99.8%, 99.7%
mutants                        25 of 30 (open)   27 of 30, 15 of 20
============================== ================= =================

All levels count 8 x 16,060 + 54,026 = 182,506 synthesized cells. The DRC of
the top is clean: the single-bar vias on the SRAMs' supply pins removed the
1,991 M4.W.3 markers of run 08.

Misses and what followed
------------------------

Gate-level simulation of the top failed from random start 1 of the
synthesized netlist in every run, 4 ns into the simulation::

    %Error: pre_bank.sv:862: Assertion failed in lancetfish_pre_tb.dut.u_u_bank_l0_w0: lookup write without its kept row

The bench releases reset 2,300 ns later. The partition's checks armed on
the first low cycle of its reset, and from that random state the hub's reset
copy pulsed low for one cycle before its synchronizer settled. Commit
3664cfa arms them after four cycles of reset; those lines are outside
synthesis. With it, ``--only gatesim`` on run 10's netlists
(``top_gatesim``) passes.

The static drop was read with the feed points that the sign-off
configuration held from the four-slot strip (x up to 915 um), so the far east
partition, ``u_bank_l3_w1``, was fed from 100 um away. The points were
written again for the new die (bump pads, ``make power-sources``), and
``--only ir`` on run 10's layout (``top_ir``) passes.

========================= ================================== ==============
Check                     Result                             Out folder
========================= ================================== ==============
gatesim, top              pass: 24 of 24 (checkout a382d57)  ``top_gatesim``
ir, top                   pass: 1.51% VDD, 1.41% VSS         ``top_ir``
========================= ================================== ==============

The partition's port skew and the clock targets stay open (run 09 gives the
attempts). The partition's mutants reached 26 of 30 (control 17 of 20) with the bench
of commit 750840b, in an ``--only mutants`` run on that bench (out folder
``mut_bank4``).
