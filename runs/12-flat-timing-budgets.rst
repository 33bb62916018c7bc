Run 12: flat timing with the top's own port budgets
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
3091445, with an empty build folder and eight threads, on a new machine.
Against run 11 the only change is in the project's flat timing check, so the
flow and both sign-off runs were a repeat of run 11. Afterwards ``make
own-check-faults`` ran on the same databases.

Verdicts::

    SIGNOFF PASS pre_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS lancetfish_pre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    own checks: 10 passed, 2 failed (clocks-bank, clocks-top)
    own check faults: 5 passed, 0 failed

Repeat of run 11
----------------

Every figure that the sign-off command records came out as in run 11:
``--record`` left ``runs/signoff.csv`` unchanged, byte for byte (partition
setup +20.9 ps, hold +0.7 ps; top setup +15.8 ps, hold +12.4 ps; power
43.6 and 370.0 mW). The own clock check read the same trees as in run 11
(partition 551.4 to 708.8 ps; top 1,125.1 to 1,172.8 ps, partitions 63 to
105 ps before the top's mean).

Flat timing
-----------

In run 11 flat hold at FF missed by 9.5 ps on the ``pkt_addr`` inputs
alone. The top's SDC budgets its ports from the register nearest the mean
clock arrival (``at_mean_arrival``). Read flat, that mean counts the
partitions' flops too, and the reference became a partition flop at
505.0 ps, 78.5 ps before the top's own mean of 583.5 ps at FF, from which
the ports are budgeted when the partitions stand as macros. The check now
runs in two passes for each mode and corner: the first writes a copy of the
top's SDC in which each ``at_mean_arrival`` call names the top's own flop
nearest the top's own mean at that corner as ``-reference_pin``, and the
second times the flat design with it.

=================== =================== =================== ==================
Check               Run 11              Run 12              Limit
=================== =================== =================== ==================
func, SS            setup +4.8 ps,      setup +4.8 ps,      0 or more
                    hold +5.5 ps        hold +20.4 ps
func, FF            hold -9.5 ps        hold +6.6 ps        0 or more
shift, SS           passed (figures     setup 3,848.6 ps,   0 or more
                    not recorded)       hold +20.4 ps
shift, FF           hold -9.5 ps        hold +6.6 ps        0 or more
=================== =================== =================== ==================

The fault case (the top's SDC with a clock period far below the design's
reach) is still rejected: flat setup at SS reads -1,288.5 ps. The other
four own fault cases (a scan chain that skips a flop, an unreset control
register, an SLVT-heavy netlist, a flop that bypasses the partition's clock
tree) were rejected as before.

The record of run 11 gave its own checks as 10 passed and 4 failed, and
"ten of fourteen"; the check list has twelve steps, and run 11 passed eight
of them.
