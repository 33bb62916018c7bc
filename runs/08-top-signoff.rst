Run 08: the top's whole sign-off run on the frozen RTL
======================================================

The top was rebuilt in a fresh clone from the committed files (flow of
commit 4927df8, whose ECO leaves M4 at its own width and takes nets within
10% of the slew limit) and run through the whole sign-off command with the
twelve-run bench of commit 72883be (out folder ``lancetfish_pre``,
recorded). The partitions are those of run 06, whose own run on the same
bench (out folder ``pre_bank``, recorded) is OPEN on its mutant draw alone.
A partition rebuilt in the clone gave a final DEF equal to the signed-off
one, byte for byte.

Verdict: SIGNOFF FAIL, on DRC alone, with the cell count and the
partition's run open.

================================== ===================================
Check                              Result
================================== ===================================
setup, func, SS                    +17.9 ps
hold, func, FF                     +12.8 ps
slew, capacitance                  no pin over (worst 294 ps of 320)
static IR drop                     1.62% VDD, 1.65% VSS (at most 2%)
clock latency, skew, slew (TT)     907 ps, 100 ps, 28.0 ps
port skew                          36.6 ps (at most 56)
power, workload, TT                242.9 mW, 220.9 mW of it in the SRAMs
mutants                            27 of 30, 15 of 20 (bars 26, 14)
coverage                           99.5% of lines, 99.2% of branches
bench, gate simulation             12 runs, 24 items, all pass
equivalence, RTL, crossings        pass
LVS, routing                       clean
DRC                                1,991 markers of M4.W.3
synthesized cells                  53,919 (at most 51,000)
all levels, placed cells           161,823
================================== ===================================

Lines from the report::

    fail rule/M4.W.3: 1991 of 'M4 vertical width may not be an even integer
        multiple of its minimum width' at (646.54, 48.19) in lancetfish_pre
    pass setup/func/SS 0.017923 ns (at least 0), g_level[1].u_level_ctrl.result[1][157]$_DFF_P_/QN
        to g_level[1].u_level_ctrl.dec_victim_key[24]$_DFFE_PP_/D
    pass all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control 75 % (at least 70), 15 of 20 caught

The markers are the vertical edges of M4 pads 0.216 um wide and 0.096 um
tall in the top cell, at x = 646.5 um beside ``u_bank_l0_w1`` and over the
other partitions. We first took them for the vias of the ECO's wide M3 and
M5 wires, and the ECO now widens M6 and M7 alone (commit f077ea2; the flow
then reads setup +8.9 ps, hold +12.8 ps and no slew or router violation).
That database was checked again with ``--only drc,lvs,routing`` (out folder
``top_drc``) and ``--only slack,electrical,clocks,equiv,routing`` (out folder
``top_timing2``, recorded). Slack, slew, LVS and routing pass there (setup
+18.7 ps at SS, hold +12.8 ps at FF), but DRC still finds exactly 1,991
M4.W.3 markers at the same places, so the ECO is not their cause. A look at
the merged GDS puts the first marker on the M4 pad of a
``via4_5_216_96_2_1`` array, the M4 to M5 vias under the partitions' 0.216
um supply pins (run 06). Run 05, with 0.12 um pins, was clean, and the
partition's own run does not flag these pads; why the top's run does was not
found before this record was written. The item stands in
``signoff/pending``.
