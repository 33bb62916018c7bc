Run 13: clock trees to the specification's targets
==================================================

Run 13 is a trial in a scratch clone, on the flow of commit 3091445 with the
clock tree changes that commits 159426f, 27eae3c and 8c4fadc then took in.
It built both levels with four threads, ran the sign-off command on the
partition, and the project's clock check (``make own-clocks-bank
own-clocks-top``) on both levels. Run 14 repeats all of it from a fresh
clone of the final commit. The RTL and the synthesized netlists are those of
run 11.

In runs 11 and 12 the partition's tree spread 551.4 to 708.8 ps at SS on the
routed wires (157.5 ps against the specification's 56, insertion 708.8 ps
against 600), and at the top every partition's flops came 63 to 105 ps
before the mean of the top's own (56 allowed), with the top's insertion at
1,172.8 ps against 1,100.

Partition tree: where the skew came from
----------------------------------------

The tree stage was run alone on run 12's placed partition
(``6_detail_place``), at SS only, with each set of options, and the flops'
clock arrivals read on placement estimates. 2,745 of the 3,457 flops sit
behind clock gates: the kept rows' chunk gates, up to 128 flops behind one,
and the gates that synthesis inferred.

============================================ ============== =========== ==========
Tree builder's options                       All flops      Gated       Free
                                             (ps, SS)       spread      spread
============================================ ============== =========== ==========
untimed (runs 11 and 12)                     560.5 - 702.9  131.9       44.5
untimed, skew bound 10 ps or 0.03            unchanged      -           -
untimed, clock wires estimated on M5         unchanged      -           -
untimed, LVT tree buffers                    418.7 - 509.1  90.4        57.3
untimed, leaves of 8 flops                   474.3 - 649.8  175.5       25.2
untimed, slew aim 30 ps at the registers     530.0 - 673.3  143.3       11.6
timed, no skew on purpose                    521.4 - 599.1  77.7        43.5
the same, then four rounds of tree repair    520.1 - 591.1  71.0        41.7
untimed, clock gates copied                  511.5 - 580.6  69.1        25.5
timed, no skew on purpose, gates copied      446.3 - 482.4  36.0        31.6
============================================ ============== =========== ==========

The builder reported each untimed tree as passing its 30 ps bound. The
gated branches were the spread: one gate stood for flops across the
partition, and the gate was reached 390.4 ps before the last register.
With the gates copied (127 copies, one beside each cluster of its flops)
and the tree timed with no skew on purpose, the gated branches are balanced
like the rest, and the tree needs 456 clock buffers instead of 731. The
last row is the partition's setting now.

Partition, routed
-----------------

================================ ================== ==================
Figure                           Run 12             Run 13
================================ ================== ==================
own check: flops at SS           551.4 - 708.8 ps   440.2 - 483.5 ps
skew, insertion (56, 600)        157.5, 708.8 ps    43.3, 483.5 ps
clock ECO buffers                37                 0 (port registers
                                                    within 19.0 ps of
                                                    the mean)
hold buffers, all stages         6,000              3,389
flow's final slack, setup, hold  +4.8, +6.6 ps      +50.6, +6.5 ps
sign-off setup (SS), hold (FF)   +20.9, +0.7 ps     +70.9, +10.0 ps
sign-off cell area               3,661.2 um2        3,447.3 um2
sign-off wire length             339,450 um         326,650 um
================================ ================== ==================

Sign-off on the trial partition passed 26 checks and failed ``record``
alone, since ``runs/signoff.csv`` still held run 11's figures for cell area,
setup slack and wire length. Its equivalence, structure, rtl, gatesim and
clocks checks passed with the copied gates.

Top: balancing the partitions
-----------------------------

The top's tree balances its own flops against the partitions' clock pins,
and reads their insertion from the partition's Liberty views, whose clock
tree paths run 391 to 502 ps at the pin's sharpest edge, SRAMs included. On
the first top of the trial, the own flops spread 765.5 to 822.4 ps (mean
784.0), and the partitions' flops came 26.4 to 58.6 ps after that mean:
``u_bank_l0_w0`` and ``u_bank_l1_w1`` failed, at 56.4 and 58.6 against 56.
Each partition's clock pin hangs on a buffer of its own, about 55 ps deep.

The partition's views stage now writes the mean insertion of its flops from
the clock pin (444.5 ps at SS, with an ideal edge at the pin), and the top's
tree stage moves a partition whose flops come after the top's mean onto the
net above its pin's buffer. At that stage the estimates read the partitions
18 to 42 ps less late than the routed wires, so the rule moves every
partition later than the mean. Six moved, each by 57 to 65 ps.

================================ ================== ==================
Figure (SS, routed)              First top          Second top
================================ ================== ==================
top's own clk flops              765.5 - 822.4 ps   764.6 - 823.7 ps
top skew, insertion (112, 1,100) 56.9, 822.4 ps     59.1, 823.7 ps
partitions against the top mean  +26.4 to +58.6 ps  -23.1 to +29.8 ps
                                 (2 of 8 fail)      (all within 56)
hclk flops                       481.9 - 503.1 ps   480.9 - 498.7 ps
flow's final slack, setup, hold  +18.0, +14.6 ps    +19.2, +14.8 ps
================================ ================== ==================

Both tops' insertion fell by about 350 ps from run 12 (1,172.8 ps), since
the partition's tree is 225 ps shallower and the top balances against it.
The trial top was not run through sign-off; run 14 does that.
