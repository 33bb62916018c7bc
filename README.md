# Lancetfish-PRE

Lancetfish-PRE is the IPv6 source-prefix reputation engine for one 200GbE
port. Every packet's source address is cut to its /64, /56, /48 and /32
prefixes, each prefix is looked up in a two-way cuckoo table of its own
level, and the frame weight is added to its decaying score. The four scores
go to the policer ten cycles after the packet is accepted, at one packet
every three cycles (297.9 Mpps at 893.7 MHz). The block is built in ASAP7 as
a top level (`lancetfish_pre`) with eight copies of one hardened bank
partition (`pre_bank`), three SRAMs each, 24 in all.

![Routed top level: way-0 partitions, hub, way-1 partitions](doc/figures/lancetfish_pre_routed.png)

## Targets and results

Figures come from the runs recorded in `runs/` (run number in brackets). Runs
04 and 05 used the RTL of commit 84f6053 and the flow of commit 7592d28;
commit f3c13b2 changed the RTL after them (a stale relocation register and
assertion timing), and its layouts have not been rebuilt yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps | bench workload (05) |
| Acceptance to score | 10 cycles or less | 10 cycles | bench workload (05) |
| Partition setup slack, routed, SS | 0 or more | +77 ps | (04) |
| Partition hold slack, routed, FF | 0 or more | +11.5 ps | (04) |
| Top setup slack, routed, SS | 0 or more | -83.5 ps, 135 endpoints | (05) |
| Top hold slack, routed, FF | 0 or more | +4.3 ps | (05) |
| Partition start utilization | 53% | 52.9% | (04) |
| Outline | about 6:1 | 945.6 x 146.9 um, 6.4:1 | (05) |
| Top synthesized cells | 51,000 or fewer (1.5 x 34,000) | 48,279 | (05) |
| Placed cells, whole design | about 185,000 | 156,137 at `SLOTS` = 4 | (05) |
| Static IR drop | 1% partition, 2% top | 0.33%, 7.1% | (04), (05) |
| DRC, LVS | clean | clean at both levels | (04), (05) |
| Clock slew at registers, TT | 60 ps or less | 29.7 ps partition, 98 ps top | (04), (05) |
| SLVT share | 28% of cells or less | 5.3% in the partition; top not measured on its routed netlist | own check |
| Coverage, lines and branches | 90% | 100%, 100% | (05) |
| Mutants caught | 26 of 30, 14 of 20 | 20 of 30, 11 of 20 | (05) |

## State

The design is **not signed off**. Both levels have routed GDS and one whole
sign-off run each; every miss stands in `signoff/pending` with its figure and
cause.

Closed: the specification, interface specification, review table and
verification plan; the reference model and self-checking testbench (eleven
runs, all passing); the RTL of every unit at full size, with `SLOTS` = 4;
constraints for both modes; synthesis, floorplan, placement, clock trees,
routing and GDS of both levels; the partition's LEF and Liberty views; the
CI target and the project's own checks.

Open: top setup (-83.5 ps on the hub reset's fanout), top slew and IR drop,
mutants under the bars, the whole runs on the RTL of commit f3c13b2 (gate
simulation of both levels passes on it, runs bank_gs and top_gs), the
top's own views and routed netlist for hand-off, RTL freeze, and the
functional ECO. `make ci` passes all seven of its steps from a fresh clone
in about 15 minutes.

## Using it

The sign-off command `signoff` is a required tool: it is the project's
sign-off, and only its SIGNOFF PASS counts. The tools that synthesize,
place, route, simulate and check equivalence, with their versions and the
steps that each runs, are listed in [tools/README.rst](tools/README.rst).

    make ci               # the test command: what continuous integration runs
    make top              # both levels from RTL to routed GDS
    make signoff          # both levels, the sign-off command on each, the own checks
    make handoff          # the views for chip integration, in build/handoff
    make check-faults     # each own check seen to fail on a bad input
    make pictures         # layout pictures in doc/figures

`build/` holds every result and is never committed; the flow rebuilds it
from the committed files. The documents are in `doc/`: the specification,
the interface specification, the review table and the verification plan.
