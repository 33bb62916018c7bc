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

Two revisions of the top are delivered. The base is the frozen design. The
ECO revision adds the insert hold of the functional ECO: once a level's
stash is full, that level inserts no new prefixes until the stash has
drained to one entry, and `STATUS` bits 7:4 record that each level has held.
It is made by a script on the base's routed database, with the RTL and
testbench changes as patches in `eco/`.

![Routed top level: way-0 partitions, hub, way-1 partitions](doc/figures/lancetfish_pre_routed.png)

The ECO revision's routed top (`doc/figures/lancetfish_pre_eco_routed.png`)
looks the same at this scale: its 114 new cells stand in the hub.

## Release

Release 1.0 is **not declared**. Its bar is one sign-off run of each of the
three configurations with `--release` passing. The partition's release run
passed (run 19: SIGNOFF PASS, 29 checks, `lock`, `size`, `goals` and
`record` among them). The base top's release run passed its first 18
checks and was then killed by the kernel for want of memory, because it ran
beside another top-level run; the ECO revision's release run was not
started, since its figures were never recorded (run 18). Both stand open
(see State).

## Targets and results

`SLOTS` = 5 was set from measured cell counts at 4, 5 and 6 slots (run 09).
The RTL is frozen at commit 3664cfa; its netlists are those of commit
bc7b404, since the one later change is in simulation checks only. The base
figures come from run 14 (`make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of commit ec20836) unless a row names another run; the base's stages
were rebuilt unchanged since. Runs 17 to 19 ran at commit 53be465 (run 17:
`make signoff` in a fresh clone, with the own checks of both revisions;
run 18: the ECO revision's sign-off; run 19: the release runs). The base's
main figures are in `runs/signoff.csv`; the ECO revision's are not yet
recorded there.

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps (14) | 297.9 Mpps (18) |
| Acceptance to score | 10 cycles or less | 10 cycles (14) | 10 cycles (18) |
| Partition setup slack, routed, SS | 0 or more | +70.9 ps (14) | same partition |
| Partition hold slack, routed, FF | 0 or more | +10.0 ps (14) | same partition |
| Top setup slack, routed, SS | 0 or more | +40.6 ps (14) | +40.6 ps (18) |
| Top hold slack, routed, FF | 0 or more | +14.1 ps (14) | +12.8 ps (18) |
| Flat timing across the hierarchy, routed, own check | 0 or more | func: setup +19.2 ps, hold +27.8 ps (SS), +6.5 ps (FF); shift: hold +27.8 ps (SS), +6.5 ps (FF) (17) | the same figures (17) |
| Slew, capacitance | Liberty limits | no pin over (14) | no pin over (18) |
| Partition port skew at SS | 55.95 ps (5% of the period) | 18.8 ps (14) | same partition |
| Top port skew at SS | 55.95 ps (`clk`), 100 ps (`hclk`) | 14.6 ps `clk`, 7.6 ps `hclk` (14) | within both (`clocks` 16 of 16, 18) |
| Clock skew and insertion, SS, own check | 56 / 600 ps partition, 112 / 1,100 ps top, partitions within 56 ps of the top's mean | partition 43.3 / 483.5 ps; top 59.1 / 823.7 ps; partitions -23.1 to +29.8 ps (14) | top 59.7 / 824.6 ps; partitions -23.4 to +29.4 ps (17) |
| ECO cells added, moved (sign-off `frozen`) | 150, 400 | - | 114, 0 (18) |
| ECO clock tree | untouched | - | no clock cell added, moved or resized; 16 new sinks on existing leaves (18) |
| Die area (locked goal) | 19,262 um² partition, 194,545 um² top | 19,261.2 um² (19, release run); top 194,545 um² (19, `--only lock,size,placement,goals`) | 194,545 um² (18) |
| Partition start utilization, own check | 53% | 52.9% (17) | same partition |
| Outline at freeze | about 6:1 | 1,088.42 x 178.74 um, 6.1:1; partition 110.43 x 174.42 um | the same |
| Partition size, synthesized (sign-off `size`) | 24,000 or fewer (1.5 x 16,000) | 16,060 logic cells (14) | same partition |
| Top size, synthesized (sign-off `size`) | 81,000 or fewer (1.5 x 54,000) | 54,026 logic cells (14) | 54,121 logic cells, the patched RTL synthesized again (18) |
| Cells over all levels | about 185,000 placed | 182,506 synthesized (8 x 16,060 + 54,026), set and compared at synthesis as the sign-off size check counts them (buffers and ties aside); 272,558 placed (8 x 23,349 + 85,766, taps and fill aside) (14) | 272,668 placed (8 x 23,349 + 85,876) (18) |
| SRAMs | 48 in the requirements, for eight slots a bucket | 40: five slots in five SRAMs a partition, since `SLOTS` = 5 (run 09) | the same |
| Static IR drop | 1% partition, 2% top | 0.15%; top 1.51% VDD, 1.41% VSS (14) | within 2% (`ir` 2 of 2, 18) |
| DRC, LVS | clean | clean at both levels (14) | clean (18) |
| Gate-level simulation | every run, three random starts and all ones | partition 14 of 14, top 24 of 24 (14) | 24 of 24 (18) |
| SLVT share, own check | 28% of cells or less | 12.3% over both levels (17) | 12.3% (17) |
| Scan shift, every chain, own check | pattern through | 24 chains at the top, 2 in the partition (17) | 24 and 2, new flops included (17) |
| Control outputs after reset, own check | never unknown | known in all 400 cycles (17) | known (17) |
| Coverage, lines and branches | 90% | 99.8%, 99.7% top; 100% partition (14) | passes, one branch of the top unreached (18) |
| Mutants caught | 26 of 30, 14 of 20 | partition 26 of 30, 17 of 20; top 27 of 30, 16 of 20 (14) | 27 of 30, 16 of 20; none drawn in the new logic (18) |
| Power, workload, TT | none | 369.2 mW at the top, 43.6 mW a partition (14) | 20.2 mW of the top's own cells plus 43.6 mW a partition, 369.2 mW in all (18) |
| CI, fresh clone, empty HOME | every step passes | 7 of 7 on commit 8a15798, coverage at both levels (18.5 minutes) | not run from a fresh clone since (see State) |

## State

The partition is **signed off by the sign-off command** under the locked
limits as they now stand: its release run gives SIGNOFF PASS (run 19: 29
checks passed, `lock`, `size`, `goals` and `record` among them). The base
top was signed off whole in run 14 (SIGNOFF PASS, 28 checks) on the same
database, rebuilt unchanged since. Under the new locked files its `lock`,
`size`, `placement` and die-area goal pass (run 19), and its release run
passed 18 checks (`lock`, `design`, `size`, `equiv`, `bench`, `coverage`,
`slack`, `electrical`, `lvs`, `gatesim` and others) before it was killed
for want of memory, so its whole run under the new files is still to be
made. The ECO revision's configuration is not signed off: its whole run
on the final ECO database (run 18) passed 27 checks
(`equiv` against the patched RTL synthesized again, `frozen` with 114
cells added and none moved, `bench` 16 of 16, `coverage`, `mutants`,
`gatesim` 24 of 24, `slack`, `clocks`, `electrical`, `lvs`, `ir`,
`routing` and the rest) and was killed for want of memory while `drc`
ran, beside a CI run. `drc` (3 of 3) and `levels` then passed alone on
the same database, and `goals` (cells added 114 of 150, moved 0 of 400,
die area) had passed on it in an earlier run, so every check of the
configuration has passed on the final ECO database, in three runs rather
than one. The project's
own checks pass 12 of 12 on each revision (run 17). `signoff/pending` is
empty.

Closed: the project's copy of the locked limits (die-area goals on both
levels, partition planned at 16,000 cells); coverage in CI at both levels
(7 of 7 steps in 18.5 minutes on commit 8a15798); the size row stated as
the sign-off size check counts it, with the placed count and a breakdown
of the placed cells by kind (integration notes, Placed cells by kind), and
the SRAM count with its reason; the functional ECO: its interface
specification, its review (rows E1 to E4), the RTL patch, the model and
bench patch with the runs `hold` and `hold_resets`, the gate-level script
on the base's routed top (114 cells added, none moved, clock tree
untouched, new flops on existing leaves and in existing chains), its
sign-off configuration with a frozen table and its own goals; the
hand-off of both revisions (`make handoff`, with SDCs that stand alone);
the ECO's layout picture.

Open:

- Release 1.0: the base top's and the ECO revision's `--release` runs
  (see Release). `make signoff SIGNOFF_FLAGS=--release` has not been run
  end to end; run 17 ran `make signoff` with `--release --record`, which the
  sign-off command refuses.
- The ECO revision has no single whole run with SIGNOFF PASS and no
  recorded figures in `runs/signoff.csv`: its recording run was killed
  before it wrote them, and an earlier recording run's power left out the
  partitions, so its rows were not kept. No mutant of the ECO's draw fell
  in the new logic.
- CI has not been run on the commits after 8a15798 from a fresh clone (an
  attempt was stopped after 3 of 8 steps, when it starved the ECO sign-off
  run of memory); its new step (the ECO configuration's lock, design and
  bench) passed when run on its own, 16 of 16 bench items.
- Flat hold at FF reads +6.5 ps in both revisions, the thinnest hold
  margin at any level (the partition alone reads +10.0 ps, the top
  +14.1 ps, the ECO revision's top +12.8 ps). The path lies inside
  `u_bank_l0_w0`, from a kept-row flop into SRAM 3's write data
  `wd_in[4]`. No margin was added for it.
- The review's proposal to pack slot 4's field into key SRAM 2 (four SRAMs
  a partition) was not taken.

## Using it

The sign-off command `signoff` is a required tool: it is the project's
sign-off, and only its SIGNOFF PASS counts. The tools that synthesize,
place, route, simulate and check equivalence, with their versions and the
steps that each runs, are listed in [tools/README.rst](tools/README.rst).

    make ci               # the test command: what continuous integration runs
    make top              # both levels from RTL to routed GDS
    make eco eco-views    # the ECO revision from the base's routed top, with its GDS and views
    make signoff          # all levels and the ECO, the sign-off command on each, the own checks on both revisions
    make own-checks       # the project's own checks on the routed databases (own-checks-eco for the ECO)
    make handoff          # the views of both revisions for chip integration, in build/handoff
    make check-faults     # each CI check seen to fail on a bad input
    make own-check-faults # each own check seen to fail on a bad input
    make cell-kinds       # placed cells of both levels by kind
    make pictures         # layout pictures in doc/figures
    make slots-sweep      # both levels synthesized at 4, 5 and 6 slots, and counted
    make unit-counts      # each unit synthesized alone, for the planned size
    make power-sources    # feed points of the top's drop analysis, for its sign-off configuration

`make signoff SIGNOFF_FLAGS=--release` is the release run; the sign-off
command refuses `--release` together with `--record`, so figures are
recorded in a run of their own first.

`build/` holds every result and is never committed; the flow rebuilds it
from the committed files. The documents are in `doc/`: the specification,
the interface specification, the review table, the verification plan and
the integration notes. `runs/` holds the run table and a record of each run
that decided something.
