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

The pictures are those of run 31 (`make pictures pictures-eco`). The ECO
revision's routed top looks the same at this scale: it reconnects 149 spare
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

## Repaired design (runs 27 to 31)

Commits 32a559a to 0d446af repaired three faults that both revisions of
release 1.1 had (run records `runs/27-rtl-repairs.rst` and
`runs/28-repairs-signoff.rst`): the scrub can no longer be stopped by
traffic (specification, Scrub); `hresetn` resets the `clk`-side copy of
the configuration eight edges after acceptance stops (interface
specification, Resets); and a written move counts in `RELOCATIONS` also
when its key was evicted again before its report.

Commit 6830a6d repairs a fourth fault of both revisions: a stash entry
kept the score and 12-bit stamp of its decision, so under traffic with a
victim in every frame (which sends no retry) an entry that waited 4,096
epochs came back with `score >> (age mod 4096)` instead of zero. Each level
controller now clears a stash entry's score once its age reaches 16 epochs
(specification, Relocation registers and stash). The bench's `stash` run
has a case for it, as a stash hit and after a retry; on the RTL before the
repair it scores 7510 and 478 where 10 is due (run record
`runs/29-stash-ageing.rst`).

Commit cf19e7d bounds the snapshot address paths by the two `clk` periods
that the handshake gives them (2,000 ps, specification, Crossings), with an
RTL assertion behind the bound, and commit 69e2846 makes the insert hold's
script place its gates where the wires it adds stay short (run record
`runs/30-snapshot-bound.rst`). Commit 461a805 gates the insert hold's
`STATUS` terms with the snapshot word's capture condition, which the script
finds in the word's own logic, so that bits 7:4 change only at a capture
(specification, Functional ECO: insert hold); the ECO revision of run 30
let them follow `HELD` between captures. Commit 0590710 adds bench cases
that read `STATUS` while its fields move and judge each read against the
edge of its capture (verification plan, STATUS snapshots). Run 31 built
every level again from those commits and signed off all three
configurations (run record `runs/31-capture-gated-status.rst`). No script
or patch of an earlier layout's metal change is kept: the insert hold's
script is the one ECO script, and run 30's ECO revision came from it at
commit 0593e5f.

## Targets and results

`SLOTS` = 5 was set from measured cell counts at 4, 5 and 6 slots (run 09).
The RTL last changed at commit cf19e7d (an assertion only; the logic at
commit 6830a6d). The figures are those of run 31 (run record 31): the
sign-off command's whole runs with `--record` on the partition, the base
top and the ECO revision at commit 0590710, and the own checks on the same
layouts. The main figures of every configuration are in `runs/signoff.csv`.

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps | 297.9 Mpps |
| Acceptance to score | 10 cycles or less | 10 cycles | 10 cycles |
| Partition setup slack, routed, SS | 0 or more | +38.3 ps | same partition |
| Partition hold slack, routed, FF | 0 or more | +6.5 ps | same partition |
| Equivalence, netlist to synthesized netlist and to RTL (sign-off `equiv`, `rtl`) | every register | proved | proved |
| Top setup slack, routed, SS | 0 or more | +67.7 ps (a level-3 partition's result bus into the hub) | +59.6 ps |
| Top hold slack, routed, FF | 0 or more | +14.3 ps | +14.3 ps |
| Flat timing across the hierarchy, routed, own check (flow extraction) | 0 or more | func: setup +23.5 ps, hold +27.3 ps (SS), +6.6 ps (FF) | func: setup +23.5 ps, hold +27.0 ps (SS), +6.6 ps (FF) |
| Slew, capacitance | Liberty limits | no pin over | no pin over |
| Partition port skew at SS | 55.95 ps (5% of the period) | 20.5 ps | same partition |
| Top port skew at SS | 55.95 ps (`clk`), 100 ps (`hclk`) | 19.2 ps `clk`, 2.5 ps `hclk` | 19.1 ps `clk`, 2.5 ps `hclk` |
| Clock skew and insertion, SS, own check | 56 / 600 ps partition, 112 / 1,100 ps top, partitions within 56 ps of the top's mean | partition 40.6 / 443.6 ps; top `clk` 67.2 ps, 785.0 to 852.2 ps; partitions -15.3 to +16.1 ps | top 67.5 ps, 785.6 to 853.1 ps; partitions -15.7 to +15.5 ps |
| ECO change (sign-off `frozen` and goals) | 150 cells added, 400 moved, 0 removed, 0 resized; ports, pins, outline, clock tree and base layers unchanged | - | `frozen` passes: 0 added, 0 moved, 0 removed, 0 resized; 149 spares |
| Spare pool (specification, Spare cells) | each cluster keeps what the ECO took, by function | 750 spare cells and 193 ties in 20 clusters, 92.22 um², 1.06% of the top's cells | pool rule passes at 74 functions; 149 spares taken, the farthest 52.2 um from its gate's place; worst slack through one +51.2 ps at SS (flow extraction) |
| Masks that differ between the revisions (`make layer-diff`) | metal and via only | - | M1 to M7 and V1 to V6; every cell and V7 to M9 the same |
| Die area (locked goal) | 19,262 um² partition, 194,545 um² top | 19,261.2 um²; top 194,545 um² | 194,545 um² |
| Partition start utilization, own check | 53% | 52.4% | same partition |
| Outline at freeze | about 6:1 | 1,088.42 x 178.74 um, 6.1:1; partition 110.43 x 174.42 um | the same |
| Partition size, synthesized (sign-off `size`) | 24,000 or fewer (1.5 x 16,000) | 15,365 logic cells | same partition |
| Top size, synthesized (sign-off `size`) | 81,000 or fewer (1.5 x 54,000) | 54,407 logic cells | 54,481 logic cells |
| Cells over all levels | about 185,000 placed | 177,327 synthesized (8 x 15,365 + 54,407), as the sign-off size check counts them (buffers and ties aside); 269,858 placed (8 x 22,607 + 89,002, taps and fill aside, the pool included) | 269,858 placed |
| SRAMs | 48 in the requirements, for eight slots a bucket | 40: five slots in five SRAMs a partition, since `SLOTS` = 5 (run 09) | the same |
| Static IR drop | 1% partition, 2% top | 0.15%; top 1.51% `VDD`, 1.42% `VSS` | 1.51% `VDD`, 1.42% `VSS` |
| DRC, LVS | clean | clean at both levels | clean |
| Gate-level simulation | every run, three random starts and all ones | partition 14 of 14, top 24 of 24 | 24 of 24 |
| SLVT share, own check | 28% of cells or less | 12.7% over both levels (top 4.7%, partition 16.7%) | 12.7% |
| Scan shift, every chain, own check | pattern through | 24 chains at the top, spare flops included, 2 in the partition | 24 and 2 |
| Control outputs after reset, own check | never unknown | known | known |
| Coverage, lines and branches | 90% | 99.6%, 99.5% top; 99.5%, 99.3% partition | 99.6%, 99.5% |
| Mutants caught (sign-off draw) | 26 of 30, 14 of 20 | partition 26 of 30, 17 of 20; top 27 of 30, 15 of 20 | 27 of 30, 15 of 20 |
| Hand-planted faults in the ECO logic | none | - | 7 of 7 caught (run 24; not run again on the repaired RTL) |
| Power, workload, TT | none | 370.9 mW for the whole block, the top with its eight partitions; 43.75 mW a partition | 370.9 mW |
| CI, fresh clone, empty HOME | every step passes | `.ci/run` with an empty HOME in a fresh clone of commit dddb467 passed, 8 of 8 steps, in 849 s | the same run, ECO bench included |

## State

Run 31 (commits 461a805 to the head): the partition, the base top and the
ECO revision of the repaired design each give SIGNOFF PASS in a whole run
with `--record`, on layouts built from the committed files on an empty
build folder, and the own checks pass 12 of 12 on both revisions.
`signoff/pending` is empty. Closed:

- The ECO revision's `STATUS` bits 7:4: the insert hold's OR with `HELD`
  is gated by the snapshot word's capture condition, which the script
  finds by case analysis in front of the word's D pins (and stops without);
  `equiv` and `rtl` prove every register. Every gate that the script puts
  in front of a register with an enable is checked for a clock gate or a
  capture-gated term.
- A bench case in each revision reads `STATUS` while its fields move and
  requires the value of the capture edge; the ECO bench's `hold` run takes
  a read across a `HELD` rise. It fails on run 30's ECO netlist (in the
  simulator, four-state) and on `tests/cases/snapshot_word_follows.patch`.
- The stash-ageing repair, in both revisions' RTL and bench.
- Hand-off folders of both revisions, built by `make handoff` from the
  signed-off layouts of run 31 (17 files for the base and 20 for the ECO
  revision, each with its sign-off verdicts).

Open:

- No release run (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone)
  of the repaired design; release 1.1 stays the last release.
- Flat hold at FF reads +6.6 ps in both revisions, the thinnest hold
  margin at any level, inside `u_bank_l3_w0` (reset copy into a side-row
  flop's scan input). No margin was added for it.
- Eighteen of the ECO revision's 149 spares stand 30 to 52.2 um from their
  gates' places, beyond the 30 um that the specification takes as safe;
  their paths read +61.8 ps or more at SS (flow extraction).
- The ECO revision takes 149 spares of the script's budget of 150.
- In the top's mutant draw, survivor 100 stops the ageing clear of level
  0's stash entry 9 alone (read in the mutated netlist, run 30). The
  bench's ageing case waits in whichever entry the stash gives first, so
  the clears of the other entries are not each exercised; no case was
  written for them. The other survivors were not read further. Four of
  the partition's 30 drawn mutants survive (a kept row's slot-4 clock
  gate, one bit of the scrub's zero field, slot 4 in the second-lowest
  choice, side row 0 busy after a clear); the bars are met without them.
- The seven faults planted by hand in the ECO logic (run 24) were not run
  again on the repaired RTL.
- The `HELD` snapshot case's failure on run 30's ECO netlist was seen in
  the simulator, not in the sign-off command's gate-level runs. The
  snapshot cases take the capture edges from the address phase, not from
  the design.
- The flow's own extraction reads long hub nets up to 12% lighter than
  sign-off's; stage `9_stock_repair` times the routed top with the stock
  extractor as well. That stage's command line holds the thread count, so
  a make call with another `THREADS` runs it again (its output, and so the
  final stage, came out the same in run 31).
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
