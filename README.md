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
row says otherwise, the figures come from run 10: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit fed98a1, which built both
levels from RTL to GDS, ran the sign-off command on each (out folders
`pre_bank` and `lancetfish_pre`) and then the project's own checks. Its main
figures are in `runs/signoff.csv`. Three misses of run 10 were mended after
it and checked again with `--only` runs, named in the table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps | bench workload (10) |
| Acceptance to score | 10 cycles or less | 10 cycles | bench workload (10) |
| Partition setup slack, routed, SS | 0 or more | +21.0 ps | (10) |
| Partition hold slack, routed, FF | 0 or more | +0.7 ps | (10) |
| Top setup slack, routed, SS | 0 or more | +15.1 ps | (10) |
| Top hold slack, routed, FF | 0 or more | +13.1 ps | (10) |
| Flat timing across the hierarchy, routed | 0 or more | setup +4.8 ps (SS), hold +6.7 ps (FF) | own check (10) |
| Slew, capacitance | Liberty limits | no pin over at either level | (10) |
| Partition port skew at SS | 55.95 ps (5% of the period) | 66.6 ps: **missed** | (10) |
| Top port skew at SS | 55.95 ps | 27.3 ps | (10) |
| Partition start utilization | 53% | 52.9% | own check (10) |
| Outline at freeze | about 6:1 | 1,088.42 x 178.74 um, 6.1:1; partition 110.43 x 174.42 um | (10) |
| Partition synthesized cells | 31,500 or fewer (1.5 x 21,000) | 16,060 | (10) |
| Top synthesized cells | 81,000 or fewer (1.5 x 54,000) | 54,026 | (10) |
| Cells over all levels | about 185,000 | 182,506 (8 x 16,060 + 54,026) | (10) |
| Static IR drop | 1% partition, 2% top | 0.40%; top 1.51% VDD, 1.41% VSS (`top_ir`; 7.88% in run 10 with stale feed points) | (10) |
| DRC, LVS | clean | clean at both levels | (10) |
| Gate-level simulation | every run, three random starts and all ones | partition 14 of 14; top 24 of 24 after commit 3664cfa (`top_gatesim`), 0 of 24 in run 10 | (10) |
| Clock skew and insertion, SS | 56 / 600 ps partition, 112 / 1,100 ps top | partition 157.5 / 708.8 ps; top 60.7 / 1,117.2 ps, partition leaves 73 to 95 ps before the top's mean: **missed** | own check (10) |
| SLVT share | 28% of cells or less | 13.9% over both levels | own check (10) |
| Scan shift, every chain | pattern through | 24 chains at the top, 2 in the partition | own check (10) |
| Control outputs after reset | never unknown | known in all 400 cycles | own check (10) |
| Coverage, lines and branches | 90% | 99.8%, 99.7% top; 100% partition | (10) |
| Mutants caught | 26 of 30, 14 of 20 | top 27 of 30, 15 of 20 (10); partition 25 of 30 (10), 26 of 30 and 17 of 20 with the bench of commit 750840b (`mut_bank4`) | (10) |
| Power, workload, TT | none | 369.2 mW, 348.8 mW of it in the 40 SRAMs | (10) |

The top's static drop in run 10, 7.88% on each rail against 2%, was read
with feed points that the sign-off configuration still held from the
four-slot strip, none of them east of x = 915 um on a die now 1,088 um wide;
the worst point lay in `u_bank_l3_w1`, the far east partition. The feed
points were written again for this die (`make power-sources`, commit
8f7ff0b), and `--only ir` on the same layout (`top_ir`) reads 1.51% VDD and
1.41% VSS.

## State

The design is **not signed off**. Both levels have routed GDS and one whole
sign-off run each on the five-slot RTL (run 10, from a fresh clone in one
`make signoff`). The partition's run is OPEN on two listed items: its
mutants (25 of 30 then, 26 of 30 with the later bench) and the port skew of
its port registers (66.6 ps against 55.95 ps). The top's run FAILED on the
gate-level simulation, which a random power-up state broke through a
simulation check of the partition (mended at commit 3664cfa), and on the
static drop, read with stale feed points (1.51% with the right ones); it
leaves the partition's run open. Every other check passes at both levels, DRC included: the 1,991
M4.W.3 markers of the four-slot top were the M4 pads of the generated vias
on the SRAMs' supply pins, which the grid now replaces with single-bar vias.

Closed: `SLOTS` = 5 from measured counts, with any value from 4 to 8
accepted by the RTL, model and bench; the planned size of each level by
unit; the five-slot partition floorplan (key pair at the east edge, a row
of three at mid-height, 6.1:1 strip); bus repeaters in the channels, so
that no wire runs unbuffered over more than one partition; the review of
the changed architecture (`doc/design_review.rst`, rows S1 to S9); a
directed test of the stale-marking window; the score trace of the sustained
workload as the reference for the gate-level runs; the RTL freeze with the
outline of both levels in the specification; `make signoff` end to end from
a fresh clone.

Open:

- Partition port skew, 66.6 ps against 55.95 ps (the command registers
  beside the pins and the clock pin are clocked first). Clock wires on M4
  and M5 and delay buffers on the early registers were tried and did not
  help on the routed wires (run 09).
- Clock trees against the specification's own targets: partition skew
  157.5 ps (56), insertion 708.8 ps (600); top insertion 1,117.2 ps
  (1,100), and the partitions' leaves 73 to 95 ps before the top's mean.
- The CI step that proves the placed partition equal to its RTL is
  inconclusive at five slots: 845 registers have no partner, 800 of them the
  unused SRAM bits of the kept rows, which the RTL masks and synthesis
  removes. Sign-off's own `equiv` and `rtl` checks pass on both levels.
- Partition hold slack is thin at FF (+0.7 ps).
- The review's proposal to pack slot 4's field into key SRAM 2 (four SRAMs
  a partition) was not taken; the packing rule stays as specified.
- The functional ECO.

`make ci` passed 6 of its 7 steps from a fresh clone with an empty HOME on
commit 8f7ff0b (about 25 minutes), as on commit fed98a1; the equivalence
step above is the one that failed. Later commits change documents only.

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
