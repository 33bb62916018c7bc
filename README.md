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

The pictures are those of run 29 (`make pictures pictures-eco`). The ECO
revision's routed top looks the same at this scale: it reconnects 141 spare
cells and adds none.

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
and V1 to V6 changed. The commits after it repair the RTL and lay both
revisions out again (next section).

Release 1.0 is commit 3e8e9b7 (run 21: SIGNOFF PASS on all three
configurations with the release bars, own checks 12 of 12 on each
revision); its figures are in run records 14, 20 and 21.

## Repaired design (runs 27 to 29)

Commits 32a559a to 0d446af repaired three faults that both revisions of
release 1.1 had (run records `runs/27-rtl-repairs.rst` and
`runs/28-repairs-signoff.rst`): the scrub can no longer be stopped by
traffic (specification, Scrub); `hresetn` resets the `clk`-side copy of
the configuration eight edges after acceptance stops (interface
specification, Resets); and a written move counts in `RELOCATIONS` also
when its key was evicted again before its report. That design passed the
sign-off command on all three configurations (run 28, commit 0d446af).

Commit 6830a6d repairs a fourth fault of both revisions: a stash entry
kept the score and 12-bit stamp of its decision, so under traffic with a
victim in every frame (which sends no retry) an entry that waited 4,096
epochs came back with `score >> (age mod 4096)` instead of zero. Each level
controller now clears a stash entry's score once its age reaches 16 epochs
(specification, Relocation registers and stash). The bench's `stash` run
has a case for it, as a stash hit and after a retry; on the RTL before the
repair it scores 7510 and 478 where 10 is due (run record
`runs/29-stash-ageing.rst`). Both revisions were laid out again from the
repaired RTL (run 29); what that layout needed, and where it stands against
sign-off, is in the run record and under State below.

## Targets and results

`SLOTS` = 5 was set from measured cell counts at 4, 5 and 6 slots (run 09).
The RTL last changed at commit 6830a6d (stash ageing). The figures are
those of run 29 (run record 29): the sign-off command's whole runs with
`--record` on the partition (commit 586befe) and the base top (commit
7864c50's flow), and the own checks on the same layouts. The ECO revision
of run 29 is not signed off: its column gives the flow's and the own
checks' figures and a partial sign-off run, and run 28's signed-off
figures are in run record 28. The main figures of every configuration are
in `runs/signoff.csv`.

| Target | Limit | Base | ECO revision (not signed off) |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps | 297.9 Mpps (bench, RTL) |
| Acceptance to score | 10 cycles or less | 10 cycles | 10 cycles (bench, RTL) |
| Partition setup slack, routed, SS | 0 or more | +38.3 ps | same partition |
| Partition hold slack, routed, FF | 0 or more | +6.5 ps | same partition |
| Top setup slack, routed, SS | 0 or more | +3.0 ps (snapshot crossing) | -19.9 ps, 4 endpoints of the snapshot crossing (partial sign-off run) |
| Top hold slack, routed, FF | 0 or more | +8.1 ps | +8.0 ps (partial run) |
| Flat timing across the hierarchy, routed, own check (flow extraction) | 0 or more | func: setup +23.5 ps, hold +19.8 ps (SS), +6.6 ps (FF) | func: setup +21.8 ps, hold +19.8 ps (SS), +6.6 ps (FF) |
| Slew, capacitance | Liberty limits | no pin over | 6 pins over at SS (spare NOR2 inputs of the `STATUS` logic, up to 486 ps; partial run) |
| Partition port skew at SS | 55.95 ps (5% of the period) | 20.5 ps | same partition |
| Top port skew at SS | 55.95 ps (`clk`), 100 ps (`hclk`) | 49.3 ps `clk`, 53.6 ps `hclk` | not run |
| Clock skew and insertion, SS, own check | 56 / 600 ps partition, 112 / 1,100 ps top, partitions within 56 ps of the top's mean | partition 40.6 / 443.6 ps; top `clk` 86.9 ps, 883.6 to 970.5 ps; partitions -16.2 to +49.7 ps | top 88.7 ps, 883.6 to 972.3 ps; partitions -16.7 to +49.4 ps |
| ECO change (sign-off `frozen` and goals) | 150 cells added, 400 moved, 0 removed, 0 resized; ports, pins, outline, clock tree and base layers unchanged | - | `frozen` passes (partial run): 0 added, 0 moved, 0 removed, 0 resized, 141 spares |
| Spare pool (specification, Spare cells) | each cluster keeps what the ECO took, by function | 750 spare cells and 193 ties in 20 clusters, 92.22 um², 1.01% of the top's cells | pool rule passes at 74 functions; farthest spare 107.3 um from its gate's place, worst slack through one +21.8 ps at SS (flow extraction) |
| Masks that differ between the revisions (`make layer-diff`) | metal and via only | - | M1 to M7 and V1 to V6; every cell and V7 to M9 the same |
| Die area (locked goal) | 19,262 um² partition, 194,545 um² top | 19,261.2 um²; top 194,545 um² | 194,545 um² |
| Partition start utilization, own check | 53% | 52.4% | same partition |
| Outline at freeze | about 6:1 | 1,088.42 x 178.74 um, 6.1:1; partition 110.43 x 174.42 um | the same |
| Partition size, synthesized (sign-off `size`) | 24,000 or fewer (1.5 x 16,000) | 15,365 logic cells | same partition |
| Top size, synthesized (sign-off `size`) | 81,000 or fewer (1.5 x 54,000) | 54,813 logic cells | not run |
| Cells over all levels | about 185,000 placed | 177,733 synthesized (8 x 15,365 + 54,813), as the sign-off size check counts them (buffers and ties aside); 274,284 placed (8 x 22,607 + 93,428, taps and fill aside, the pool included) | 274,284 placed |
| SRAMs | 48 in the requirements, for eight slots a bucket | 40: five slots in five SRAMs a partition, since `SLOTS` = 5 (run 09) | the same |
| Static IR drop | 1% partition, 2% top | 0.15%; top 1.51% `VDD`, 1.42% `VSS` | not run |
| DRC, LVS | clean | clean at both levels | not run |
| Gate-level simulation | every run, three random starts and all ones | partition 14 of 14, top 24 of 24 | not run |
| SLVT share, own check | 28% of cells or less | 16.2% over both levels (top 15.4%, partition 16.7%) | 16.2% |
| Scan shift, every chain, own check | pattern through | 24 chains at the top, spare flops included, 2 in the partition | 24 and 2 |
| Control outputs after reset, own check | never unknown | known | known |
| Coverage, lines and branches | 90% | 99.6%, 99.5% top; 99.5%, 99.3% partition | not run |
| Mutants caught (sign-off draw) | 26 of 30, 14 of 20 | partition 26 of 30, 17 of 20; top 27 of 30, 15 of 20 | not run |
| Hand-planted faults in the ECO logic | none | - | 7 of 7 caught (run 24; not run again on the repaired RTL) |
| Power, workload, TT | none | 372.0 mW for the whole block, the top with its eight partitions; 43.75 mW a partition | not run |
| CI, fresh clone, empty HOME | every step passes | the landing of commit 69bb7e7 passed CI in 971 s (`.ci/run`) | the same run, ECO bench included |

## State

Run 29 (commits 6830a6d to the head): the stash-ageing repair is in the RTL
of both revisions, with a bench case that fails on the old RTL and passes
on the new; both revisions are laid out from it. The partition (unchanged)
and the base top give SIGNOFF PASS; the ECO revision does not yet: its
insert hold, made from the spare pool by metal changes alone, misses the
snapshot crossing at SS. Closed:

- The stash-ageing repair, in the specification (Relocation registers and
  stash) and in both revisions' RTL and bench (the ECO patches taken again
  on the new sources).
- Sign-off of the partition (whole, `--record`, SIGNOFF PASS, 28 checks)
  and of the base top (whole, `--record`, SIGNOFF PASS) on run 29's
  layouts; the own checks 12 of 12 on both revisions.
- Specification, Scrub: ticks can come 15 cycles apart.

Open:

- The ECO revision's sign-off: a partial run (`--only
  lock,design,frozen,slack,electrical`) reads the snapshot crossing short
  at SS (run record 29). The base meets that crossing by +3.0 ps only,
  although its repair stages aim to keep 40 ps there for the insert hold
  (specification, Spare cells), and the insert hold's decode and its ORs on
  `STATUS` bits 7:4 lengthen it. No whole ECO run was made on run 29's
  layout. Release 1.1 stays the last release, and run 28 the last layout
  signed off in both revisions.
- The flow's own extraction reads long hub nets up to 12% lighter than
  sign-off's; the flow now extracts the routed top with the stock
  extractor as well and times it (stage `9_stock_repair`, reports
  `stock_before_*`), but its setup repair finds no change that pays there.
- No release run and no hand-off folders for the repaired design.
- Flat hold at FF reads +6.6 ps in both revisions, the thinnest hold
  margin at any level, inside `u_bank_l3_w0` (reset copy into a side-row
  flop's scan input). No margin was added for it.
- The ECO revision's farthest spare stands 107.3 um from its gate's place
  (the `HELD` next-state gates, with over 200 ps of slack through them),
  beyond the 30 um that the specification takes as safe.
- Four of the partition's 30 drawn mutants survive (a kept row's slot-4
  clock gate, one bit of the scrub's zero field, slot 4 in the second-lowest
  choice, side row 0 busy after a clear); the bar is met without them.
- The seven faults planted by hand in the ECO logic (run 24) were not run
  again on the repaired RTL.
- A fresh-clone rebuild of run 29's flow was not made; run 27's and 28's
  gave DEFs equal byte for byte.
- The review's proposal to pack slot 4's field into key SRAM 2 (four SRAMs
  a partition) was not taken.
- The locked limits hold no SLVT, start-utilization, clock skew or
  insertion target. These are the specification's figures, held by the
  project's own checks only.
- A whole top-level sign-off run with all 15 cores runs out of the
  machine's 47 GB (run 20), so `make signoff` gives each run 8 cores and
  runs them one at a time.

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
