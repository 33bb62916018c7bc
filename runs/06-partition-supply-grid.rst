Run 06: the partition with a denser supply grid
===============================================

The top's drop was 7.1% in run 05, against 2%. The drop analysis draws each
partition's current at the middle of its M5 supply pins, so all of a
partition's 27.5 mW passes the few vias where the top's M6 straps cross
those pins at mid-height. We tried the grid on the floorplan of run 05 with
the partitions as the only loads, using the sign-off command's resistances
(M5 to M9 about 0.4 ohm a square, 6 to 12 ohm a cut), which reproduced
7.1%. Denser partition pins and a mesh of wide M8 and M9 straps at the top
each took off a large share. The partition was then rebuilt three times
from its floorplan on the same netlist (RTL of commit f3c13b2).

================================== ========= ============ ==============
Partition pins (M5)                GR setup  Detailed     Final setup,
                                   (SS, ps)  route (s)    hold (ps)
================================== ========= ============ ==============
0.12 um every 10.8 um (run 04)     n/a       n/a          +77, +11.5
0.216 um every 5.4 um              -24.6     66           +62, -1.1
0.216 um every 2.7 um              -73.8     1,127        not finished
0.216 um every 5.4 um, routed      -24.6     45           +51.7, +5.1
repair at both corners
================================== ========= ============ ==============

Pins every 2.7 um raised the partition's global-route congestion from 57 to
339 overflowed edges and took 19 minutes of detailed routing, so we went
back to 5.4 um. The first build at 5.4 um left two scan inputs 3.6 ps short
of hold at FF in sign-off (``bank_t1``): the repair after detailed routing
was off in the partition, and the route stage loaded the slow corner only.
With the repair on and both corners loaded, the routed hold is +5.1 ps.

Whole sign-off run on the last build (flow of commit ec6fe51, out folder
``pre_bank_full``): SIGNOFF OPEN, every check passes except ``mutants`` and
``record``.

================================== ===================================
Check                              Result
================================== ===================================
setup, func, SS                    +65.5 ps
hold, func, FF                     +6.3 ps
clock latency, skew, slew (TT)     461 ps (SS), 90 ps, 34.6 ps
port skew                          27.9 ps (at most 56)
static IR drop                     0.146% VDD, 0.134% VSS (at most 1%)
power, workload, TT                27.6 mW, 22.7 mW of it in the SRAMs
placed cells, utilization          19,695, 59.9% of the core at the end
DRC, LVS, routing                  clean
gate simulation, equivalence       pass
coverage                           100% of lines and branches
mutants                            19 of 30, 13 of 20 (bars 26, 14)
================================== ===================================

Lines from the report::

    fail all: 63.333 % (at least 85), 19 of 30 caught (3 others proved equivalent)
    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    pass drop/VDD 0.146 % (at most 1), 1.02 mV at _17849_ (16.362, 118.53)
    pass setup/func/SS 0.065466 ns (at least 0), lookup_row_sel$_SDFFE_PP0P_/QN to
        g_sram[2].u_sram.u_macro/wd_in[29]
    pass hold/func/FF 0.006295 ns

The grid-only drop estimates were made in a scratch session and are not kept.
The top's figure comes from its own run.
