# Lancetfish-PRE

Lancetfish-PRE is the IPv6 source-prefix reputation engine for one 200GbE
port. Every packet's source address is cut to its /64, /56, /48 and /32
prefixes, each prefix is looked up in a two-way cuckoo table of its own
level, and the frame weight is added to its decaying score. The four scores
go to the policer ten cycles after the packet is accepted, at one packet
every three cycles (297.9 Mpps at 893.7 MHz). The block is built in ASAP7 as
a top level (`lancetfish_pre`) with eight copies of one hardened bank
partition (`pre_bank`). A partition holds 256 buckets of five slots in five
SRAMs, 40 in all.

![Routed top level: way-0 partitions, hub, way-1 partitions](doc/figures/lancetfish_pre_routed.png)

## Targets and results

`SLOTS` = 5 was set from measured cell counts at 4, 5 and 6 slots (run 09).
The RTL is frozen at commit 3664cfa; its netlists are those of commit
bc7b404, since the one later change is in simulation checks only. Unless a
row says otherwise, the figures come from run 11: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 2f4e1b4, which built both
levels from RTL to GDS, ran the sign-off command on each (out folders
`pre_bank` and `lancetfish_pre`) and then the project's own checks. Its main
figures are in `runs/signoff.csv`; run 10 (commit fed98a1) is the run before
the partition's clock ECO.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps | bench workload (11) |
| Acceptance to score | 10 cycles or less | 10 cycles | bench workload (11) |
| Partition setup slack, routed, SS | 0 or more | +20.9 ps | (11) |
| Partition hold slack, routed, FF | 0 or more | +0.7 ps | (11) |
| Top setup slack, routed, SS | 0 or more | +15.8 ps | (11) |
| Top hold slack, routed, FF | 0 or more | +12.4 ps | (11) |
| Flat timing across the hierarchy, routed | 0 or more | setup +4.8 ps (SS), hold +5.5 ps (SS), -9.5 ps (FF) on input ports only, +6.6 ps from registers: **missed** | own check (11) |
| Slew, capacitance | Liberty limits | no pin over at either level | (11) |
| Partition port skew at SS | 55.95 ps (5% of the period) | 40.5 ps (66.6 ps in run 10, before the clock ECO) | (11) |
| Top port skew, worst clock and corner | 55.95 ps (`clk`), 100 ps (`hclk`) | 22.6 ps `clk` at SS, 23.2 ps `hclk` at FF | (11) |
| Partition start utilization | 53% | 52.9% | own check (11) |
| Outline at freeze | about 6:1 | 1,088.42 x 178.74 um, 6.1:1; partition 110.43 x 174.42 um | (11) |
| Partition synthesized cells | 31,500 or fewer (1.5 x 21,000) | 16,060 | (11) |
| Top synthesized cells | 81,000 or fewer (1.5 x 54,000) | 54,026 | (11) |
| Cells over all levels | about 185,000 | 182,506 (8 x 16,060 + 54,026) | (11) |
| Static IR drop | 1% partition, 2% top | 0.40%; top 1.51% VDD, 1.41% VSS | (11) |
| DRC, LVS | clean | clean at both levels | (11) |
| Gate-level simulation | every run, three random starts and all ones | partition 14 of 14, top 24 of 24 | (11) |
| Clock skew and insertion, SS | 56 / 600 ps partition, 112 / 1,100 ps top | partition 157.5 / 708.8 ps; top 47.7 / 1,172.8 ps, partition leaves 63 to 105 ps before the top's mean: **missed** | own check (11) |
| SLVT share | 28% of cells or less | 13.6% over both levels | own check (11) |
| Scan shift, every chain | pattern through | 24 chains at the top, 2 in the partition | own check (11) |
| Control outputs after reset | never unknown | known in all 400 cycles | own check (11) |
| Coverage, lines and branches | 90% | 99.8%, 99.7% top; 100% partition | (11) |
| Mutants caught | 26 of 30, 14 of 20 | partition 26 of 30, 17 of 20; top 27 of 30, 16 of 20 | (11) |
| Power, workload, TT | none | 370.0 mW, 349.2 mW of it in the 40 SRAMs | (11) |
| CI, fresh clone, empty HOME | every step passes | 7 of 7 on commit 2f4e1b4 (18 minutes) | `make ci` |

## State

Both levels are **signed off by the sign-off command**: run 11 ends with
SIGNOFF PASS on `pre_bank` (26 checks passed) and on `lancetfish_pre` (28
passed, its levels check reading the partition's PASS), from a fresh clone
in one `make signoff`. DRC and LVS are clean at both levels. Four of the
project's own checks fail and stand in `signoff/pending`: the clock targets
of the specification at both levels, and flat hold at FF in both modes.

Closed: `SLOTS` = 5 from measured counts, with any value from 4 to 8
accepted by the RTL, model and bench; the planned size of each level by
unit; the five-slot partition floorplan (key pair at the east edge, a row
of three at mid-height, 6.1:1 strip); bus repeaters in the channels, so
that no wire runs unbuffered over more than one partition; the review of
the changed architecture (`doc/design_review.rst`, rows S1 to S9); a
directed test of the stale-marking window; the score trace of the sustained
workload as the reference for the gate-level runs; the RTL freeze with the
outline of both levels in the specification; the partition's port skew, by
a routed clock ECO that puts 37 delay buffers in front of the early port
registers (66.6 to 40.5 ps); the CI proof of the placed partition against
its RTL, which now takes the hints of synthesis (proved in 25 s in CI; it
was inconclusive at five slots); `make signoff` end to end from a fresh
clone.

Open:

- Clock trees against the specification's own targets: partition skew
  157.5 ps (56), insertion 708.8 ps (600); top insertion 1,172.8 ps
  (1,100), and the partitions' leaves 63 to 105 ps before the top's mean.
- Flat hold at FF, -9.5 ps, on the `pkt_addr` inputs into
  `u_ingress.address` alone. The flat check takes input delays from the
  register nearest the mean arrival of all flops, partitions' included
  (505.0 ps), where the top budgets its ports from its own mean (583.5 ps);
  sign-off's run of the top reads +12.4 ps hold. The check has not been
  changed to use the top's own mean.
- Partition hold slack is thin at FF (+0.7 ps). The flow's extraction reads
  the worst path at +13.4 ps; most of the difference lies on one long clock
  net (run 11).
- The review's proposal to pack slot 4's field into key SRAM 2 (four SRAMs
  a partition) was not taken; the packing rule stays as specified.
- The functional ECO.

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
    make slots-sweep      # both levels synthesized at 4, 5 and 6 slots, and counted
    make unit-counts      # each unit synthesized alone, for the planned size
    make power-sources    # feed points of the top's drop analysis, for its sign-off configuration

`build/` holds every result and is never committed; the flow rebuilds it
from the committed files. The documents are in `doc/`: the specification,
the interface specification, the review table, the verification plan and
the integration notes. `runs/` holds the run table and a record of each run
that decided something.
