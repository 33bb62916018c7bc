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

The pictures are those of release 1.1 (run 25, `make pictures pictures-eco`).
The ECO revision's routed top looks the same at this scale: it reconnects
136 spare cells of the hub and adds none.

## Release

Release 1.1 is commit 9f21674. In a fresh clone of it, with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release` built the partition, the
base top and the ECO revision to GDS, ran the sign-off command on all three
configurations with the release bars and then the project's own checks on
both revisions, and ended with exit status 0 (run 26, 122.9 minutes):

    SIGNOFF PASS pre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lancetfish_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lancetfish_pre_eco: 31 passed; not applicable: antenna, rebuilt, faults

The own checks passed 12 of 12 on each revision in the same run, and `make
top-views handoff` in that checkout wrote both hand-off folders. The
rebuilt databases equal those of run 25 byte for byte (final DEF of each
level and of the ECO revision), and `signoff/pending` is empty. Release 1.1
adds to 1.0 a spare pool in the base top (750 spare cells and 193 ties in
twenty clusters of the hub, specification section Spare cells) and makes
the insert hold of the ECO revision from that pool by metal changes alone:
no cell added, removed, moved or resized, 136 spares used, masks M1 to M7
and V1 to V6 changed. Later commits change the documents and run records
only.

Release 1.0 is commit 3e8e9b7 (run 21: SIGNOFF PASS on all three
configurations with the release bars, own checks 12 of 12 on each
revision); its figures are in run records 14, 20 and 21.

## Repairs after release 1.1

Commits 32a559a to 2bd6669 repair three faults that both revisions of
release 1.1 had, and lay both revisions out again (run 27, record
`runs/27-rtl-repairs.rst`):

- the scrub can no longer be stopped by traffic: each partition rewrites
  one bucket at every epoch tick, so every bucket once every 256 epochs,
  whatever the traffic (specification, Scrub);
- `hresetn` resets the `clk`-side copy of the configuration eight edges
  after acceptance stops, so packets accepted before `pkt_ready` falls are
  hashed and weighted with their own configuration (interface
  specification, Resets);
- a written move counts in `RELOCATIONS` (and a replacing one in `DROPS`)
  also when its key was evicted again before its report.

The unread-input entries of both top configurations now list single bits.
On the layouts of run 27 (final DEFs equal to those of a second build from
the committed files) the project's own checks pass 12 of 12 on each
revision: partition clock skew 40.6 ps (target 56), top `clk` 742.7 to
839.5 ps with 96.7 ps of skew (target 112), flat timing setup +7.5 ps
(ECO revision +5.3 ps) and hold +6.6 ps at FF. The sign-off
runs of run 27 do not pass yet, so the repaired design is not signed off
and the table below is that of release 1.1: the partition misses the
mutant bar (24 of 30 caught, 26 needed; three survivors lie in the new
scrub logic), the base top passes every check but `levels`, which waits
for the partition, with setup +0.9 ps, and the ECO revision misses setup
by 1.5 ps at one endpoint (`u_bank_l3_w0/res_data[134]` into level 3's
result register) in a partial run. The top's power check of run 27 counted
no partition power (22.09 mW against 369.8 mW), cause not found. Details
in run record 27.

## Targets and results

`SLOTS` = 5 was set from measured cell counts at 4, 5 and 6 slots (run 09).
The RTL is frozen at commit 3664cfa. Unless a row names another run, the
figures are those of release 1.1 from run 25 (the flow of commit 8563d4e,
equal to that of the release commit; run record 25): the sign-off command's whole runs on the base and the ECO
revision with `--record`, the partition's run, and the own checks. The main
figures of every configuration are in `runs/signoff.csv` (both tops from
run 25; the partition's from its last recorded run, since it is unchanged
and run 26 compared them).

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps | 297.9 Mpps |
| Acceptance to score | 10 cycles or less | 10 cycles | 10 cycles |
| Partition setup slack, routed, SS | 0 or more | +70.9 ps | same partition |
| Partition hold slack, routed, FF | 0 or more | +10.0 ps | same partition |
| Top setup slack, routed, SS | 0 or more | +38.2 ps | +38.3 ps |
| Top hold slack, routed, FF | 0 or more | +14.0 ps | +14.0 ps |
| Flat timing across the hierarchy, routed, own check | 0 or more | func: setup +29.3 ps, hold +28.3 ps (SS), +6.5 ps (FF); shift: hold +28.3 ps (SS), +6.5 ps (FF) | func: setup +29.1 ps, hold +28.2 ps (SS), +6.5 ps (FF); shift the same |
| Slew, capacitance | Liberty limits | no pin over | no pin over |
| Partition port skew at SS | 55.95 ps (5% of the period) | 18.8 ps | same partition |
| Top port skew at SS | 55.95 ps (`clk`), 100 ps (`hclk`) | 16.8 ps `clk`, 7.9 ps `hclk` | 16.7 ps `clk`, 7.9 ps `hclk` |
| Clock skew and insertion, SS, own check | 56 / 600 ps partition, 112 / 1,100 ps top, partitions within 56 ps of the top's mean | partition 43.3 / 483.5 ps; top `clk` 55.3 ps, 780.7 to 836.1 ps; partitions -35.9 to +22.7 ps | top 55.4 ps, 781.0 to 836.4 ps; partitions -36.3 to +22.3 ps |
| ECO change (sign-off `frozen` and goals) | 150 cells added, 400 moved, 0 removed, 0 resized; ports, pins, outline, clock tree and base layers unchanged | - | 0 added, 0 moved, 0 removed, 0 resized, 136 spares; every kept item 0 changes; 313 nets routed again |
| Spare pool (specification, Spare cells) | each cluster keeps what the ECO took, by function | 750 spare cells and 193 ties in 20 clusters, 92.22 um², 1.09% of the top's cells | pool rule passes at 59 functions; every spare within 26.4 um of its gate's place, worst slack through one +88.7 ps at SS (flow extraction) |
| Masks that differ between the revisions (`make layer-diff`) | metal and via only | - | M1 to M7 and V1 to V6; every cell and V7 to M9 the same |
| Die area (locked goal) | 19,262 um² partition, 194,545 um² top | 19,261.2 um²; top 194,545 um² | 194,545 um² |
| Partition start utilization, own check | 53% | 52.9% | same partition |
| Outline at freeze | about 6:1 | 1,088.42 x 178.74 um, 6.1:1; partition 110.43 x 174.42 um | the same |
| Partition size, synthesized (sign-off `size`) | 24,000 or fewer (1.5 x 16,000) | 16,060 logic cells | same partition |
| Top size, synthesized (sign-off `size`) | 81,000 or fewer (1.5 x 54,000) | 54,026 logic cells | 54,121 logic cells, the patched RTL synthesized again |
| Cells over all levels | about 185,000 placed | 182,506 synthesized (8 x 16,060 + 54,026), as the sign-off size check counts them (buffers and ties aside); 273,675 placed (8 x 23,349 + 86,883, taps and fill aside, the pool included) | 182,601 synthesized; 273,675 placed |
| SRAMs | 48 in the requirements, for eight slots a bucket | 40: five slots in five SRAMs a partition, since `SLOTS` = 5 (run 09) | the same |
| Static IR drop | 1% partition, 2% top | 0.15%; top 1.51% `VDD`, 1.41% `VSS` | 1.51% `VDD`, 1.41% `VSS` |
| DRC, LVS | clean | clean at both levels | clean |
| Gate-level simulation | every run, three random starts and all ones | partition 14 of 14, top 24 of 24 | 24 of 24 |
| SLVT share, own check | 28% of cells or less | 12.3% over both levels (top 6.9%) | 12.3% |
| Scan shift, every chain, own check | pattern through | 24 chains at the top, spare flops included, 2 in the partition | 24 and 2 |
| Control outputs after reset, own check | never unknown | known | known |
| Coverage, lines and branches | 90% | 99.8%, 99.7% top; 100% partition | 99.8%, 99.7% |
| Mutants caught (sign-off draw) | 26 of 30, 14 of 20 | partition 26 of 30, 17 of 20; top 27 of 30, 16 of 20 | 27 of 30, 16 of 20; none drawn in the new logic |
| Hand-planted faults in the ECO logic | none | - | 7 of 7 caught (run 24; the RTL and bench patches are unchanged since) |
| Power, workload, TT | none | 369.8 mW for the whole block, the top with its eight partitions; 43.6 mW a partition | 369.8 mW for the whole block |
| CI, fresh clone, empty HOME | every step passes | 8 of 8 on commit 410d455 (`.ci/run`, 11.7 minutes with the steps in parallel) | the same run, ECO bench included |

## State

Release 1.1 (runs 25 and 26). Closed:

- The top's clock tree with the spare pool in it: the spare flops leave the
  clock net while the tree is built and hang on it after, one buffer a
  cluster, so the tree is again release 1.0's 13 levels, and an early
  partition gets delay cells in front of its clock pin (specification,
  Clock structure; run record 25 gives the cause, read at the tree stage).
  `clocks-top` passes on both revisions.
- The pool in twenty clusters beside the register groups that a change
  touches, with the counts at which every cluster keeps what the insert
  hold took there; the ECO stage's pool table stops the stage where that
  rule fails, seen failing on a cut pool (`make eco-pool-fault`).
- The insert hold as a metal-only ECO: `frozen` with `base_layers` passing
  and goals on cells added, moved, removed and resized (0 each); the
  emptied tie keeps its net.
- Both revisions signed off whole with `--record` (run 25), own checks 12
  of 12 on each; the release run from a clean checkout (run 26) and the
  hand-off from it.
- The layers that differ between the revisions (M1 to M7, V1 to V6; `make
  layer-diff`), in the integration notes.

Open:

- Flat hold at FF reads +6.5 ps in both revisions, the thinnest hold
  margin at any level (the partition alone +10.0 ps, the tops +14.0 ps).
  The path lies inside `u_bank_l0_w0`, from a kept-row flop into SRAM 3's
  write data `wd_in[4]`. No margin was added for it.
- The early-partition step of the tree stage was tried on the first 1.1
  pool's tree only at the tree stage (all eight partitions within -41.3 to
  -29.1 ps of the mean there); it adds nothing in release 1.1, and its
  routed result was not measured.
- The 30 um that the specification takes as a safe distance of a spare
  from its gate's place comes from one routed ECO (run 25); `make
  eco-spare-distance` reports it and does not enforce it.
- The review's proposal to pack slot 4's field into key SRAM 2 (four SRAMs
  a partition) was not taken.
- The locked limits hold no SLVT, start-utilization, clock skew or
  insertion target. These are the specification's figures, held by the
  project's own checks only.
- A whole top-level sign-off run with all 15 cores runs out of the
  machine's 47 GB (run 20), and one at 8 cores was killed beside other runs
  (run 25), so `make signoff` gives each run 8 cores and runs them one at a
  time; the CI steps run with the command's default.

## Using it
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
    make tree-shape       # the top's clock trees at the tree stage: buffers by level, sinks by kind
    make eco-pool-fault   # the ECO stage's pool rule seen to fail on a cut pool
    make eco-spare-distance # each spare the ECO took: distance from its place, slack at SS
    make layer-diff       # the layers and vias that differ between the two revisions' GDS

`make signoff SIGNOFF_FLAGS=--release` is the release run, and `make
top-views handoff` after it writes the hand-off; the sign-off
command refuses `--release` together with `--record`, so figures are
recorded in a run of their own first. Each sign-off run gets 8 cores
(`SIGNOFF_JOBS`), since a top-level run with all 15 ran out of memory.

`build/` holds every result and is never committed; the flow rebuilds it
from the committed files. The documents are in `doc/`: the specification,
the interface specification, the review table, the verification plan and
the integration notes. `runs/` holds the run table and a record of each run
that decided something.
