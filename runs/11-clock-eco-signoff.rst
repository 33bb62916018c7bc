Run 11: partition clock ECO, both levels again from a fresh clone
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
2f4e1b4, with an empty build folder and eight threads, as run 10 did. Against
run 10 the RTL and netlists are unchanged; the differences are the
partition's routed clock ECO (below), the hints that synthesis now writes
for the equivalence proof, the top's new feed points and the gate-level
simulation fix of commit 3664cfa. Every stage of both levels was rebuilt.

Verdicts::

    SIGNOFF PASS pre_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS lancetfish_pre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    own checks: 8 passed, 4 failed (clocks-bank, clocks-top, timing-func-FF, timing-shift-FF)

Partition clock ECO
-------------------

In run 10 the partition's port registers (338 flops that an input port
reaches through logic, or that reach an output port, scan ports included)
spread 66.6 ps from the mean clock arrival of all flops at SS, against
55.95 ps. They stand beside the pins and the clock pin, so the tree clocks
them first.

The new stage ``9_clock_eco`` works on the routed partition. It extracts
the wires, finds the port registers by tracing the netlist from the ports,
and gives each leaf net that drives port registers more than 40 ps before
the mean one BUFx2 in front of those registers, at their centre. The new
cells are legalized with every other cell locked, and only the changed
clock nets are routed again. A second round takes those still more than
36 ps early. The routed repair then added 9 hold buffers.

================================ ============================ ==============
Measure (SS)                     Before (run 10's routing)    After
================================ ============================ ==============
flow's extraction, port
registers against the flop mean  551.7 to 603.4 ps, mean      582.3 to 616.5
                                 615.5 ps: 63.8 ps            ps, mean 617.7
                                                              ps: 35.4 ps
delay buffers                    -                            31 + 6
sign-off, port skew SS           66.6 ps (run 10)             40.5 ps
sign-off, port skew TT, FF       53.2 ps, 45.0 ps             35.5 ps, 32.1 ps
================================ ============================ ==============

A first version traced only the ``D`` pins and left out the output
``scan_out``. Sign-off's clocks check on that uncommitted version
(``--only clocks``) failed on one register alone, ``history_bucket[29]``,
the last flop of a chain, at 67.9 ps. The committed version counts the
scan chains' ends and finds the same 338 registers as sign-off.

The flow's extraction reads less than sign-off's: 63.8 against 71.3 ps for
the same routed partition in the project's measure. On the worst hold path
at FF (``stage_empty[2]`` into the scan input of a kept-row flop behind its
clock gate) the flow reads +13.4 ps and sign-off +0.7 ps; the capture clock
differs by 10.5 ps, most of it (10.9 ps) on one long clock net, from
``clkbuf_4_0_0_clk`` to ``clkbuf_5_0_0_clk``. Raising the routed repair's
hold margin from 5 to 10 ps in an uncommitted trial, with ``--only
slack,clocks``, left that path as it was, since the
flow already read it above 10 ps; the margin was not changed.

Partition figures
-----------------

============================== ================= =================
Figure                         Run 10            Run 11
============================== ================= =================
setup slack, SS                +21.0 ps          +20.9 ps
hold slack, FF                 +0.7 ps           +0.7 ps
port skew, SS                  66.6 ps (open)    40.5 ps
placed cells                   26,386            26,432
static drop                    0.40%             0.40%
power, workload, TT            43.6 mW           43.6 mW
mutants                        25 of 30 (open)   26 of 30, 17 of 20
coverage, lines and branches   100%, 100%        100%, 100%
DRC, LVS                       clean             clean
============================== ================= =================

The worst setup path is unchanged (``side_id[10]`` into SRAM 2), as is the
worst hold path above.

Top figures
-----------

The top was laid out again on the new partition views. Its levels check
read the partition's report, which says PASS.

============================== ================= =================
Figure                         Run 10            Run 11
============================== ================= =================
setup slack, SS                +15.1 ps          +15.8 ps
hold slack, FF                 +13.1 ps          +12.4 ps
port skew, worst of all       27.3 ps           23.2 ps
placed cells                   87,969            88,722
static drop                    7.88% (stale      1.51% VDD,
                               feed points)      1.41% VSS
power, workload, TT            369.2 mW          370.0 mW
gate-level simulation          0 of 24           24 of 24
mutants                        27 of 30, 15/20   27 of 30, 16/20
coverage, lines and branches   99.8%, 99.7%      99.8%, 99.7%
DRC, LVS                       clean             clean
============================== ================= =================

The port skew row is sign-off's figure, the worst over both clocks and all
corners (run 11: 22.6 ps on ``clk`` at SS against 55.95 ps, and 23.2 ps on
``hclk`` at FF against 100 ps). All levels still count 8 x 16,060 + 54,026
= 182,506 synthesized cells.
The worst setup path runs from ``rst_n`` to ``score_valid``.

Own checks
----------

Eight of twelve pass: scan shift through all 26 chains, control outputs
known after reset, SLVT 13.6% of 300,178 cells, start utilization 52.9%
and 41.0%, and flat timing at SS (setup +4.8 ps, hold +5.5 ps).

- Clock targets (``clocks-bank``, ``clocks-top``): the partition's tree
  spreads 551.4 to 708.8 ps (157.5 ps against 56, insertion 708.8 against
  600), as in run 10. The top's own flops now spread 1,125.1 to 1,172.8 ps
  (47.7 ps against 112, but 1,172.8 ps against 1,100 of insertion), and
  the partitions' leaves arrive 63 to 105 ps before the top's mean of
  1,146.8 ps, against 56.
- Flat hold at FF (``timing-func-FF``, ``timing-shift-FF``), -9.5 ps,
  passed in run 10 at +6.7 ps. All 47 failing endpoints (-282.3 ps of the
  -282.6 ps total) are ``u_ingress.address`` flops fed from ``pkt_addr``;
  paths that start at registers read +6.6 ps at worst. The constraints
  take the input delays from the register nearest the mean clock arrival.
  In the flat design that mean counts the partitions' flops too, and the
  reference is a flop of ``u_bank_l3_w0`` at 505.0 ps, where the top's own
  mean, from which its ports are budgeted and which sign-off's run of the
  top uses, is 583.5 ps at FF. That run reads +12.4 ps of hold. The flat
  check has not been changed to budget its ports from the top's own mean,
  so both rows stand in the pending list.

Every miss is in ``signoff/pending`` with its figure. CI (``make ci`` from a
fresh clone with an empty HOME) passed 7 of 7 steps on commit 2f4e1b4 in
18 minutes, and on commit 01dd740 in 19.
