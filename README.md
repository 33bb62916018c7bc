# Lancetfish-PRE

Lancetfish-PRE is the IPv6 source-prefix reputation engine for one 200GbE
port. Every packet's source address is cut to its /64, /56, /48 and /32
prefixes, each prefix is looked up in a two-way cuckoo table of its own
level, and the frame weight is added to its decaying score. The four scores
go to the policer ten cycles after the packet is accepted, at one packet
every three cycles (297.9 Mpps at 893.7 MHz). The block is built in ASAP7 as
a top level (`lancetfish_pre`) with eight copies of one hardened bank
partition (`pre_bank`), three SRAMs each.

![Placed top level](doc/figures/lancetfish_pre_placed.png)

## Targets and results

Figures come from the runs in `runs/` (run number in brackets) at the commit
given in the last column.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | 297.6 Mpps or more | 297.9 Mpps | bench workload, 5099a97 |
| Acceptance to score | 10 cycles or less | 10 cycles | bench workload, 5099a97 |
| Partition setup slack, placed, SS | 0 or more (trial: -56 ps) | +77 ps, SLOTS 8 | (02), fb17aef |
| Top setup slack, placed, SS | 0 or more (trial: -56 ps) | +39 ps, SLOTS 8 | (02), fb17aef |
| Partition start utilization | 53% | 52.9% | (02), fb17aef |
| Outline | about 6:1 | 8.7:1 at SLOTS 8 | (02), fb17aef |
| Top synthesized cells | 51,000 or fewer (1.5 x 34,000) | 55,110 at SLOTS 8 | (01), ec29e41 |
| Placed cells, whole design | about 185,000 | about 306,000 at SLOTS 8 | (01), (02) |
| SLVT share | 28% of cells or less | not measured yet | |
| Static IR drop | 1% partition, 2% top | not measured yet | |

## State

Closed: the specification, interface specification and review table; the
reference model and self-checking testbench; the RTL of every unit at full
size; constraints for both modes; synthesis and placement of both levels.

Open: the second placement at `SLOTS` = 4, the clock trees, routing, GDS and
the full sign-off run at both levels, coverage and mutants, and the
functional ECO. The design is not signed off. What the sign-off command
still fails stands in `signoff/pending`.

## Using it

The sign-off command `signoff` is a required tool: it is the project's
sign-off, and only its SIGNOFF PASS counts. The tools that synthesize,
place, route, simulate and check equivalence, with their versions and the
steps that each runs, are listed in [tools/README.rst](tools/README.rst).

    make place-top        # synthesis and placement of both levels
    make pictures         # layout pictures in doc/figures
    make ci               # the test command: what continuous integration runs

`build/` holds every result and is never committed; the flow rebuilds it
from the committed files. The documents are in `doc/`: the specification,
the interface specification, the review table and the verification plan.
