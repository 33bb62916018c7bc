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

The RTL is frozen at commit 2a5ed48. The figures below come from the whole
sign-off runs of both levels on that RTL, with the twelve-run bench of
commit 72883be: the partition's run 06 (layout flow of commit ec6fe51, out
folder `pre_bank`) and the top's run 08 (layout flow of commit 4927df8, out
folder `lancetfish_pre`). The top's final database (ECO of commit f077ea2)
was checked again with `--only` runs (out folders `top_drc` and
`top_timing2`); where those differ from run 08, the table gives theirs and
says so. The main figures are in `runs/signoff.csv`. Own checks are those of
`make own-checks` on the final databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps | bench workload (08) |
| Acceptance to score | 10 cycles or less | 10 cycles | bench workload (08) |
| Partition setup slack, routed, SS | 0 or more | +65.5 ps | (06) |
| Partition hold slack, routed, FF | 0 or more | +6.3 ps | (06) |
| Top setup slack, routed, SS | 0 or more | +18.7 ps (final database; +17.9 ps in run 08) | (08) |
| Top hold slack, routed, FF | 0 or more | +12.8 ps | (08) |
| Flat timing across the hierarchy, routed | 0 or more | setup +8.9 ps (SS), hold +5.1 ps (FF) | own check |
| Slew, capacitance | Liberty limits | no pin over at either level (final database and run 08) | (06), (08) |
| Partition start utilization | 53% | 52.9% | own check |
| Outline at freeze | about 6:1 | 953.64 x 146.88 um, 6.5:1; partition 90.666 x 142.56 um | (08) |
| Top synthesized cells | 51,000 or fewer (1.5 x 34,000) | 53,919 | (08) |
| Placed cells, whole design | about 185,000 | 161,823 at `SLOTS` = 4 | (08) |
| Static IR drop | 1% partition, 2% top | 0.15%, 1.62% VDD, 1.65% VSS | (06), (08) |
| DRC, LVS | clean | partition clean; top LVS clean, DRC 1,991 markers of M4.W.3 (final database, `top_drc`) | (06), (08) |
| Clock slew at registers, TT | 60 ps or less | 34.6 ps partition, 28.0 ps top | (06), (08) |
| Clock skew | 30 ps (the tree builder's bound) | 90.6 ps partition, 111.8 ps top | own check |
| SLVT share | 28% of cells or less | 12.1% over both levels | own check |
| Scan shift, every chain | pattern through | 24 chains at the top, 2 in the partition | own check |
| Control outputs after reset | never unknown | known in all 400 cycles | own check |
| Coverage, lines and branches | 90% | 99.5%, 99.2% top, 100% partition | (08), (06) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 top; 20 of 30, 18 of 20 partition | (08), (06) |

## State

The design is **not signed off**. Both levels have routed GDS, hand-off
views and one whole sign-off run each on the frozen RTL, and every miss
stands in `signoff/pending` with its figure and cause. The partition's run
is OPEN on its mutants alone (20 of 30 against 26). The top's run 08 fails
on DRC alone (1,991 M4.W.3 markers, cause not yet found) and leaves its
cell count and the partition's run open; every other check passes,
including setup, hold, slew, IR drop, mutants, LVS and gate simulation.

Closed: the specification, interface specification, review table and
verification plan; the reference model and the self-checking testbench
(twelve runs, 25 s together); the RTL of every unit at full size, with
`SLOTS` = 4, frozen at commit 2a5ed48 with the outline in the
specification; constraints for both modes; synthesis, floorplan, scan,
placement, clock trees, routing, a routed ECO stage (wide wires and setup
repair) and GDS of both levels; LEF and Liberty for each corner of both
levels and the routed netlists (`make handoff`); the project's own checks
on the routed databases (scan shift through all 26 chains, reset to known
values, SLVT share, start utilization, flat timing in both modes at SS and
FF); CI.

Open:

- Top DRC: 1,991 markers of M4.W.3 on the M4 pads (0.216 by 0.096 um) of
  the M4 to M5 via arrays under the partitions' 0.216 um supply pins. The
  partition's own run does not flag them and run 05, with 0.12 um pins, was
  clean; the count did not change with three ECO wire widths.
- The top's synthesized cells, 53,919 against 51,000 (1.5 times the planned
  34,000). The stale marking of relocation registers (commit f3c13b2) added
  about 5,400 with ten 64-bit key comparators in each level controller.
- The partition's own mutant draw, 20 of 30 against 26 (control 18 of 20
  passes). The survivors and the reason for each are in the verification
  plan.
- Clock skew against the tree builder's 30 ps bound, which the
  specification does not yet state as a target: 90.6 ps in the partition,
  111.8 ps at the top (sign-off's port skew passes at both levels).
- No directed test evicts a key in the window that the stale marking covers
  (its four lines are the only ones the runs leave unreached).
- The functional ECO.

`make ci` passes all seven of its steps from a fresh clone with an empty
HOME in about 14 minutes (commit 7a7948e).

## Using it

The sign-off command `signoff` is a required tool: it is the project's
sign-off, and only its SIGNOFF PASS counts. The tools that synthesize,
place, route, simulate and check equivalence, with their versions and the
steps that each runs, are listed in [tools/README.rst](tools/README.rst).

    make ci               # the test command: what continuous integration runs
    make top              # both levels from RTL to routed GDS, ECO included
    make signoff          # both levels, the sign-off command on each, the own checks
    make own-checks       # the project's own checks on the routed databases
    make handoff          # the views for chip integration, in build/handoff
    make check-faults     # each CI check seen to fail on a bad input
    make own-check-faults # each own check seen to fail on a bad input
    make pictures         # layout pictures in doc/figures

`build/` holds every result and is never committed; the flow rebuilds it
from the committed files. The documents are in `doc/`: the specification,
the interface specification, the review table, the verification plan and
the integration notes. `runs/` holds the run table and a record of each run
that decided something.
