Run 04: the partition routed and signed off in full
===================================================

``pre_bank`` at ``SLOTS`` = 4 (RTL of commit 84f6053) went through the new
floorplan (three SRAMs, 90.7 by 142.6 um), clock tree, global and detailed
routing on M2 to M5, GDS and its LEF and Liberty views, and then through one
whole run of the sign-off command (``signoff run signoff/pre_bank.toml``,
out folder ``pre_bank_full``).

The layout passed every physical and timing check:

================================== ===================================
Check                              Result
================================== ===================================
setup, func, SS                    +76.6 ps (``stage_decayed`` to ``side_slot``)
hold, func, FF                     +11.5 ps
clock skew, insertion, slew (TT)   59 ps, 418 ps, 29.7 ps (at most 60)
port skew                          20.8 ps (at most 56)
slew, capacitance, fanout          no pin over
routing                            0 violations, 0 opens, 0 shorts
DRC, LVS                           clean (258 rules)
static IR drop                     0.33% VDD, 0.32% VSS (at most 1%)
power, workload, TT                27.5 mW, 22.7 mW of it in the SRAMs
equivalence, RTL                   pass
================================== ===================================

Five items failed:

* ``gatesim``: the RTL assertions of the level controller fired at the first
  clock edge of a random power-up start, before the reset had acted
  ("entries 1 and 2 hold key ..."). Since commit f3c13b2 the checks wait until
  a reset has been seen, and a gate-simulation run on that RTL (out folder
  ``bank_gs``, the same partition netlist) passed all 12 items in 621 s.
* ``structure``: ``scan_out[0]`` and ``scan_out[1]`` each had two drivers,
  the last flop of the chain and the tie cell that drives them in the RTL.
* ``coverage``: 80.2% of lines and 71.5% of branches, because the
  partition's description ran only the workload, which makes no relocations
  or scrubs. With the runs that move entries added, a coverage run
  (``cov_bank``) reached 100% of both.
* ``mutants``: 8 of 30 and 4 of 20 caught on the same single run.
* ``record``: ``runs/signoff.csv`` had no row for the partition yet.

The SRAM timing comes from a typical-only Liberty, so the slacks through the
SRAMs and the SRAM power are estimates.

Lines from the report (``pre_bank_full``)::

    pass setup/func/SS: 0.07662 ns (at least 0), stage_decayed[33]$_DFF_P_/QN to side_slot[4]$_SDFFE_PP0P_/D
    pass drop/VDD: 0.33371 % (at most 1), 2.34 mV at clkbuf_leaf_10_clk (60.048, 123.39)
    pass port_skew/func/SS/clk: 0.020758 ns (at most 0.05595); 0 of 336 port registers over
    pass deck: ran 258 rules
    fail mutants/all: 26.667 % (at least 85), 8 of 30 caught (3 others proved equivalent)
