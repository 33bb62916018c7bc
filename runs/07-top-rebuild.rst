Run 07: the top rebuilt on reset copies, the new grid and a routed ECO
======================================================================

Run 05 left the top with setup -83.5 ps on the hub's reset register, 27
pins over the slew limit and 7.1% of static drop. The RTL now has one reset
copy for each unit and partition (commit 2a5ed48), the partitions come from
run 06, the top's grid has M8 and M9 straps of 2.0 um every 7.2 um, and the
top repairs slew with a 30 ps margin. The bench of these runs is the eleven-
run one; the twelve-run bench came later (commit 72883be).

Dense M7
--------

The first build put 1.2 um M7 straps every 5.4 um over the partitions. Global
routing failed (``GRT-0116``): M7's resources fell from 2.56 to 1.72 million
tracks and 5,822 gcell edges overflowed, against 214 in run 05, worst in the
channel beside ``u_bank_l1_w1`` where its command and result wires turn down
to its pins. M7 over the partitions is now 0.544 um every 5.4 um, and the
build routed with 14 overflowed edges before repair.

Slew and setup after routing
----------------------------

After the repair on the routed wires the flow still read setup -17.6 ps and
25 pins over the 320 ps slew limit. Sign-off (``top_t1``, on that database)
read setup -28.6 ps (``u_bank_l3_w1/res_data[69]`` to its result register)
and 28 pins over. Every slew miss was on a net that crosses a partition
between the hub and a channel::

    rebuffer7455/A  449 ps  BUFx16f at (660.0, 66.4) to BUFx2 at (556.0, 64.3), 306 um routed
    load_slew37436/A  397 ps  BUFx12f at (654.2, 52.1) to BUFx2 at (562.0, 54.0), 365 um routed

The span is 95 um, but M6 is the only horizontal layer over the partitions
and the buses of three partitions share it, so the router takes these nets
up or down on M7 to a free track and back (191 um of M7 on one of them). No
repeater can stand over a partition, so a routed ECO stage (``flow/eco.tcl``)
gives the nets within 10% of the limit twice the width, reroutes them, then
repairs setup on the extracted wires (five cells resized) and reroutes the
nets of changed cells.

Whole sign-off run on the ECO's first version (flow of commit 21fb6d7, out
folder ``lancetfish_pre``, recorded):

================================== ===================================
Check                              Result
================================== ===================================
setup, func, SS                    +18.6 ps
hold, func, FF                     +12.8 ps
static IR drop                     1.62% VDD, 1.65% VSS (at most 2%)
slew                               1 pin at 320.2 ps (at most 320)
DRC                                1,991 markers of M4.W.3
clock latency, skew, slew (TT)     907 ps, 100 ps, 28.0 ps
port skew                          36.6 ps (at most 56)
power, workload, TT                242.9 mW, 220.9 mW of it in the SRAMs
synthesized cells                  53,919 (at most 51,000)
all levels, placed cells           161,823
coverage                           99.5% of lines, 99.2% of branches
LVS, routing, equivalence, gates   clean, pass
================================== ===================================

Lines from the report::

    fail rule/M4.W.3: 1991 of 'M4 vertical width may not be an even integer
        multiple of its minimum width' at (646.25, 44.74) in lancetfish_pre
    fail slew/func/SS: 1 pins over; worst load_slew41786/A 0.3202 ns (at most 0.32)
    fail cells: 53919 cells (at most 51000), buffers and ties aside; 34000 planned
    pass drop/VDD 1.6209 % (at most 2), 11.3 mV at rebuffer6570 (317.088, 63.45)
    pass setup/func/SS 0.018615 ns (at least 0)

The M4.W.3 markers come from the doubled width on M4, which ASAP7 bars at
even multiples of the minimum, so the ECO leaves M4 at its own width (commit
4927df8). The one slew pin was 0.2 ps over after an ECO that took only nets
over the limit; it now takes nets within 10%. The cell count grew by about
5,400 with the stale marking of commit f3c13b2 (53,636 cells on commit
bb21dd1, before the reset copies), and stands as a pending row.

The own checks on this routed top pass except the clock skew targets: flat
timing in all four mode and corner pairs (setup -17.5 ps before the ECO's
setup repair, met after it), scan shift through every chain of both levels,
reset to known values, SLVT share and utilization.
