Run 05: the top routed and signed off in full
=============================================

The top at ``SLOTS`` = 4 (RTL of commit 84f6053, flow of commit 7592d28)
was floorplanned as a strip of 945.6 by 146.9 um (6.4:1) around the routed
partitions, given its clock trees, routed on M2 to M7 with the supplies on
M8 and M9, and run through the whole sign-off command (out folder
``top_full``). The synthesized top has 48,279 cells, under the 51,000 that
its planned 34,000 allows, and the whole design has 156,137 placed cells.

========================== ================================================
Check                      Result
========================== ================================================
setup, func, SS            -83.5 ps, 135 endpoints (``rst_hub_n`` fanout)
hold, func, FF             +4.3 ps
clock latency, skew        958 ps, 81 ps; port skew 38 ps
routing, DRC, LVS          clean
static IR drop             7.1% VDD, 6.8% VSS (at most 2%)
power, workload, TT        242 mW, 220 mW of it in the 24 SRAMs
coverage                   100% of lines and branches
mutants                    20 of 30 and 11 of 20
========================== ================================================

The worst setup paths all start at the hub's registered reset, which fans
out to every result register of the four level controllers across the
122 um hub. Copying that register by level is the fix we would try next.
The IR drop peaks at mid-height inside the partitions, so the M6 and M7
straps that carry the supplies over the partitions are too sparse for 5 mW
SRAMs; denser straps come next. Slew misses sit on long hub wires where
repair stopped because each further round cost setup.

Two more items failed on the configuration, not the layout: 74 inputs that
the function leaves unread (``pkt_addr[63:0]``, ``pkt_len[6:0]``,
``haddr[1:0]``, ``htrans[0]``) and 4,031 crossings without an entry. With
``[[allow]]`` and ``[[crossing]]`` entries added, a ``structure,crossings``
run (``top_sc``) passes both. Gate simulation failed on the partitions'
assertions at power-up; with commit f3c13b2, whose assertions wait for a
reset, a gate-simulation run on the same netlists (``top_gs``) passed all 22
items, every bench run on the synthesized and final netlists from random
starts and all ones. The other checks were not rerun on that commit's RTL.

Lines from the report (``top_full``)::

    fail setup/func/SS: -0.083504 ns (at least 0), rst_hub_n$_DFF_P_/QN to
        g_level[3].u_level_ctrl.result[0][156]$_DFF_P_/D; 135 of 23195 endpoints miss
    fail drop/VDD: 7.1367 % (at most 2), 50 mV at u_bank_l1_w1 (694.662, 73.44)
    fail drop/VSS: 6.767 % (at most 2), 47.4 mV at u_bank_l3_w1 (893.082, 73.44)
    fail slew/func/SS: 27 pins over; worst load_slew36824/A 0.527 ns (at most 0.32)
    fail mutants/all: 66.667 % (at least 85), 20 of 30 caught (1 set aside)
    fail mutants/control: 55 % (at least 70), 11 of 20 caught
