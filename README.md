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

![Routed top level of the ECO revision](doc/figures/lancetfish_pre_eco_routed.png)

The pictures are those of release 1.1 (run 24, `make pictures pictures-eco`).
The ECO revision's routed top looks the same at this scale: it reconnects
136 spare cells of the hub and adds none.

## Release

Release 1.1 is in progress and not released: its release run (`make
signoff SIGNOFF_FLAGS=--release` from a clean checkout) has not been made.
It adds a spare pool to the base top (474 spare cells and 121 ties in
eight clusters of the hub, specification section Spare cells) and makes the
insert hold of the ECO revision from that pool by metal changes alone: no
cell added, removed, moved or resized, 136 spares used. Its figures are in
the table below each row marked 1.1, from runs 23 and 24 (commit 50e1262
and the documents after it). It misses one own target (the partitions'
clock arrival against the top's mean, see State).

Release 1.0 is commit 3e8e9b7. In a fresh clone of it, with an empty
build folder, `make signoff SIGNOFF_FLAGS=--release` built the partition,
the base top and the ECO revision to GDS, ran the sign-off command on all
three configurations with the release bars and then the project's own
checks on both revisions, and ended with exit status 0 (run 21):

    SIGNOFF PASS pre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lancetfish_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lancetfish_pre_eco: 31 passed; not applicable: antenna, rebuilt, faults

The rebuilt databases equal those of the working checkout byte for byte
(final DEF of each level and of the ECO revision). `signoff/pending` is
empty. Later commits change the documents, the run records and the ECO
bench's `hold` run (commit 1f8d0ed, see State).

## Targets and results

`SLOTS` = 5 was set from measured cell counts at 4, 5 and 6 slots (run 09).
The RTL is frozen at commit 3664cfa; its netlists are those of commit
bc7b404, since the one later change is in simulation checks only. Unless a
row names another run, the figures come from run 21, the release run
above; the sign-off figures of the base equal those of run 14, where they
were recorded. The main figures of every configuration are in
`runs/signoff.csv` (base from run 14, ECO revision from run 20).

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps | 297.9 Mpps |
| Acceptance to score | 10 cycles or less | 10 cycles | 10 cycles |
| Partition setup slack, routed, SS | 0 or more | +70.9 ps | same partition |
| Partition hold slack, routed, FF | 0 or more | +10.0 ps | same partition |
| Top setup slack, routed, SS | 0 or more | +40.6 ps | +40.6 ps |
| Top hold slack, routed, FF | 0 or more | +14.1 ps | +12.8 ps |
| Flat timing across the hierarchy, routed, own check | 0 or more | func: setup +19.2 ps, hold +27.8 ps (SS), +6.5 ps (FF); shift: hold +27.8 ps (SS), +6.5 ps (FF) | the same figures |
| Slew, capacitance | Liberty limits | no pin over | no pin over |
| Partition port skew at SS | 55.95 ps (5% of the period) | 18.8 ps | same partition |
| Top port skew at SS | 55.95 ps (`clk`), 100 ps (`hclk`) | 14.6 ps `clk`, 7.6 ps `hclk` | 14.5 ps `clk`, 7.9 ps `hclk` |
| Clock skew and insertion, SS, own check | 56 / 600 ps partition, 112 / 1,100 ps top, partitions within 56 ps of the top's mean | partition 43.3 / 483.5 ps; top 59.1 / 823.7 ps; partitions -23.1 to +29.8 ps | top 59.7 / 824.6 ps; partitions -23.4 to +29.4 ps |
| ECO cells added, moved (sign-off `frozen`, goals) | 150, 400 | - | 114, 0; ports, pins, pin order and outline unchanged |
| ECO clock tree | untouched | - | no clock cell added, moved or resized; 16 new sinks on existing leaves |
| Die area (locked goal) | 19,262 um² partition, 194,545 um² top | 19,261.2 um²; top 194,545 um² | 194,545 um² |
| Partition start utilization, own check | 53% | 52.9% | same partition |
| Outline at freeze | about 6:1 | 1,088.42 x 178.74 um, 6.1:1; partition 110.43 x 174.42 um | the same |
| Partition size, synthesized (sign-off `size`) | 24,000 or fewer (1.5 x 16,000) | 16,060 logic cells | same partition |
| Top size, synthesized (sign-off `size`) | 81,000 or fewer (1.5 x 54,000) | 54,026 logic cells | 54,121 logic cells, the patched RTL synthesized again |
| Cells over all levels | about 185,000 placed | 182,506 synthesized (8 x 16,060 + 54,026), set and compared at synthesis as the sign-off size check counts them (buffers and ties aside); 272,558 placed (8 x 23,349 + 85,766, taps and fill aside) | 272,668 placed (8 x 23,349 + 85,876) |
| SRAMs | 48 in the requirements, for eight slots a bucket | 40: five slots in five SRAMs a partition, since `SLOTS` = 5 (run 09) | the same |
| Static IR drop | 1% partition, 2% top | 0.15%; top 1.51% `VDD`, 1.41% `VSS` | 1.51% `VDD`, 1.41% `VSS` |
| DRC, LVS | clean | clean at both levels | clean |
| Gate-level simulation | every run, three random starts and all ones | partition 14 of 14, top 24 of 24 | 24 of 24 |
| SLVT share, own check | 28% of cells or less | 12.3% over both levels | 12.3% |
| Scan shift, every chain, own check | pattern through | 24 chains at the top, 2 in the partition | 24 and 2, new flops included |
| Control outputs after reset, own check | never unknown | known in all 400 cycles | known |
| Coverage, lines and branches | 90% | 99.8%, 99.7% top; 100% partition | 99.8%, 99.7%; the same branch of the level controller unreached as in the base |
| Mutants caught (sign-off draw) | 26 of 30, 14 of 20 | partition 26 of 30, 17 of 20; top 27 of 30, 16 of 20 | 27 of 30, 16 of 20; none drawn in the new logic |
| Hand-planted faults in the ECO logic | none | - | 6 of 7 caught; the seventh by the bench of commit 1f8d0ed (run 22) |
| Power, workload, TT | none | 369.2 mW for the whole block, the top with its eight partitions (the top's own cells read 21.2 mW in the ECO revision when the partition had no run of its own, run 24), 43.6 mW a partition | 369.2 mW for the whole block, 43.6 mW a partition |
| 1.1: top setup, hold, sign-off | 0 or more | +33.2 ps, +13.9 ps (run 23) | +33.3 ps, +8.8 ps (run 24) |
| 1.1: ECO change (sign-off `frozen`, goals) | 150 added, 400 moved; `base_layers` unchanged | - | 0 added, 0 moved, 0 resized, 136 spares; `base_layers` 0 changes (run 24) |
| 1.1: power, whole block, TT | none | 370.3 mW (run 23) | 370.3 mW (run 24) |
| 1.1: clock, own check | as above | top clk 848.3 to 920.5 ps, skew 72.2 ps; partitions -65.4 to -45.2 ps from the top's mean, **three beyond 56 ps** (run 24) | the same within 0.4 ps (run 24) |
| 1.1: flat timing, SLVT, scan, own checks | as above | setup +35.9 ps, hold +6.5 ps (FF); SLVT 13.7%; 24 chains through, spare flops included (run 24) | +36.0 ps, +6.5 ps; 13.7%; 24 chains (run 24) |
| 1.1: hand-planted ECO faults | none | - | 7 of 7 caught (run 24) |
| CI, fresh clone, empty HOME | every step passes | 8 of 8 on commit 72862f4, 16.0 minutes with the steps in parallel (top function 962 s, partition function 375 s, ECO bench 451 s, early 260 s, layout 94 s, equivalence 18 s); also 8 of 8 on 66ab705 | the same run, ECO bench of 1f8d0ed 16 of 16 |

## State

Release 1.1 (runs 23 and 24). Closed: the spare pool in the base top and
its specification; the base top's whole sign-off on the pool (run 23,
SIGNOFF PASS, recorded); the insert hold as a metal-only ECO, its whole
sign-off (run 24, SIGNOFF PASS, 30 passed, recorded), the `frozen` check with `base_layers`, 0 cells
added or moved; all seven hand-planted ECO faults caught; the scan
multicycle paths' bench assertion (verification plan, Scan exceptions);
make without overriding-recipe warnings. Open:

- The own clock check `clocks-top` fails in both 1.1 revisions: three
  partitions' flops arrive 60.9 to 65.4 ps before the mean of the top's
  own clk flops, where the specification allows 56 (run record 24). The
  fix is in the base's clock-tree stage and needs both revisions built and
  signed off again.
- The release run of 1.1 from a clean checkout has not been made, and the
  base top's sign-off report of run 23 was not kept (its verdict and
  recorded figures are).
- The sign-off `frozen` check counts 7 cells removed in the ECO revision:
  spare ties left unconnected in place (integration notes, Spare pool and
  metal masks).
- Design-review item P4 (level clusters' AOI21 and OR2 under the twice
  rule after the ECO) is not fixed in the pool.

Release 1.0:

Both revisions are **signed off by the sign-off command** at every level
under the locked limits, release bars included (run 21). The project's own
checks pass 12 of 12 on each revision in the same run.

Closed:

- The project's copy of the locked limits, with the die-area goals of both
  levels and the partition planned at 16,000 cells. `lock`, `size` and
  `goals` pass at both levels in the release run.
- Coverage in CI at both levels, and the ECO configuration's bench in CI.
- The size row as the sign-off size check counts it, with the placed
  count, a breakdown of the placed cells by kind (integration notes,
  Placed cells by kind) and the SRAM count with its reason.
- The functional ECO: its interface specification, its review (rows E1 to
  E4), the RTL patch, the model and bench patch with the runs `hold` and
  `hold_resets`, the gate-level script on the base's routed top (114 cells
  added, none moved, clock tree untouched, new flops on existing leaves and
  in existing chains), its sign-off configuration with a frozen table and
  its own goals, and its recorded figures (run 20).
- The hand-off of both revisions (`make handoff`, with SDCs that stand
  alone) and the layout pictures of both.

Open:

- One of seven faults planted by hand in the ECO logic survives the ECO
  bench of release 1.0 (run 22): with `dec_skip` stuck at 0, a held
  decision is still forwarded to the next packet of its bucket. Commit
  1f8d0ed adds a back-to-back pair of held packets to the `hold` run, which
  catches it (clean sources 16 of 16, the fault fails `hold`), and CI on
  commit 72862f4 passes it 16 of 16; that bench has had no whole sign-off
  run.
- Flat hold at FF reads +6.5 ps in both revisions, the thinnest hold
  margin at any level (the partition alone reads +10.0 ps, the top
  +14.1 ps, the ECO revision's top +12.8 ps). The path lies inside
  `u_bank_l0_w0`, from a kept-row flop into SRAM 3's write data
  `wd_in[4]`. No margin was added for it.
- The review's proposal to pack slot 4's field into key SRAM 2 (four SRAMs
  a partition) was not taken.
- The locked limits hold no SLVT, start-utilization, clock skew or
  insertion target. These are the specification's figures, held by the
  project's own checks only.
- A whole top-level sign-off run with all 15 cores runs out of the
  machine's 47 GB (run 20), so `make signoff` gives each run 8 cores; the
  CI steps run with the command's default.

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
recorded in a run of their own first. Each sign-off run gets 8 cores
(`SIGNOFF_JOBS`), since a top-level run with all 15 ran out of memory.

`build/` holds every result and is never committed; the flow rebuilds it
from the committed files. The documents are in `doc/`: the specification,
the interface specification, the review table, the verification plan and
the integration notes. `runs/` holds the run table and a record of each run
that decided something.
