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
row says otherwise, the figures come from run 14: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit ec20836, which built both
levels from RTL to GDS, ran the sign-off command on each (out folders
`pre_bank` and `lancetfish_pre`) and then the project's own checks, followed
by `make own-check-faults`. Its main figures are in `runs/signoff.csv`; run
12 (commit 3091445) is the last run with the earlier clock trees.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps | bench workload (14) |
| Acceptance to score | 10 cycles or less | 10 cycles | bench workload (14) |
| Partition setup slack, routed, SS | 0 or more | +70.9 ps | (14) |
| Partition hold slack, routed, FF | 0 or more | +10.0 ps | (14) |
| Top setup slack, routed, SS | 0 or more | +40.6 ps | (14) |
| Top hold slack, routed, FF | 0 or more | +14.1 ps | (14) |
| Flat timing across the hierarchy, routed | 0 or more | func: setup +19.2 ps, hold +27.8 ps (SS), +6.5 ps (FF); shift: hold +27.8 ps (SS), +6.5 ps (FF) | own check (14) |
| Slew, capacitance | Liberty limits | no pin over at either level | (14) |
| Partition port skew at SS | 55.95 ps (5% of the period) | 18.8 ps | (14) |
| Top port skew at SS | 55.95 ps (`clk`), 100 ps (`hclk`) | 14.6 ps `clk`, 7.6 ps `hclk` | (14) |
| Clock skew and insertion, SS | 56 / 600 ps partition, 112 / 1,100 ps top, partitions within 56 ps of the top's mean | partition 43.3 / 483.5 ps; top 59.1 / 823.7 ps; partitions -23.1 to +29.8 ps from the top's mean | own check (14) |
| Partition start utilization | 53% | 52.9% | own check (14) |
| Outline at freeze | about 6:1 | 1,088.42 x 178.74 um, 6.1:1; partition 110.43 x 174.42 um | (14) |
| Partition synthesized cells | 31,500 or fewer (1.5 x 21,000) | 16,060 | (14) |
| Top synthesized cells | 81,000 or fewer (1.5 x 54,000) | 54,026 | (14) |
| Cells over all levels | about 185,000 | 182,506 (8 x 16,060 + 54,026) | (14) |
| Static IR drop | 1% partition, 2% top | 0.15%; top 1.51% VDD, 1.41% VSS | (14) |
| DRC, LVS | clean | clean at both levels | (14) |
| Gate-level simulation | every run, three random starts and all ones | partition 14 of 14, top 24 of 24 | (14) |
| SLVT share | 28% of cells or less | 12.3% over both levels | own check (14) |
| Scan shift, every chain | pattern through | 24 chains at the top, 2 in the partition | own check (14) |
| Control outputs after reset | never unknown | known in all 400 cycles | own check (14) |
| Coverage, lines and branches | 90% | 99.8%, 99.7% top; 100% partition | (14) |
| Mutants caught | 26 of 30, 14 of 20 | partition 26 of 30, 17 of 20; top 27 of 30, 16 of 20 | (14) |
| Power, workload, TT | none | 369.2 mW at the top, 43.6 mW a partition | (14) |
| CI, fresh clone, empty HOME | every step passes | 7 of 7 on commit 29a0a5a (15 minutes) | `make ci` |

## State

Both levels are **signed off by the sign-off command**: run 14 ends with
SIGNOFF PASS on `pre_bank` (26 checks passed) and on `lancetfish_pre` (28
passed, its levels check reading the partition's PASS), from a fresh clone
in one `make signoff`, which exited 0. DRC and LVS are clean at both
levels. All twelve of the project's own checks pass, and each of its five
fault cases is rejected. `signoff/pending` is empty.

Closed: `SLOTS` = 5 from measured counts, with any value from 4 to 8
accepted by the RTL, model and bench; the planned size of each level by
unit; the five-slot partition floorplan (key pair at the east edge, a row
of three at mid-height, 6.1:1 strip); bus repeaters in the channels, so
that no wire runs unbuffered over more than one partition; the review of
the changed architecture (`doc/design_review.rst`, rows S1 to S9); a
directed test of the stale-marking window; the score trace of the sustained
workload as the reference for the gate-level runs; the RTL freeze with the
outline of both levels in the specification; the partition's port skew;
the clock trees against the specification's targets at both levels, by
copies of the partition's clock gates and a top tree balanced against the
partition's insertion delay (runs 13 and 14); flat timing with the top's
ports budgeted from its own flops (run 12); the CI proof of the placed
partition against its RTL; `make signoff` end to end from a fresh clone.

Open:

- The functional ECO of the requirements (the stash-full insert rule and
  its status bit, as a script on the frozen top, with its own sign-off
  configuration) has not been started, so only the base revision is
  delivered.
- The review's proposal to pack slot 4's field into key SRAM 2 (four SRAMs
  a partition) was not taken; the packing rule stays as specified.
- Flat hold at FF reads +6.5 ps, the thinnest hold margin at any level
  (the partition alone reads +10.0 ps, the top +14.1 ps). The path lies
  inside `u_bank_l0_w0`, from a kept-row flop
  (`g_side_row[1].u_row.g_chunk[3].chunk_q[4]`) into SRAM 3's write data
  `wd_in[4]`; the check now names its worst paths (rerun with `make
  own-timing-func-FF` on run 14's databases).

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
