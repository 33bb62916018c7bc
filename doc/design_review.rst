Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan found five more cases. Each row gives the failing
case as it was shown, its severity, what the specification now says, and the
bench run (``+test=NAME``) or RTL assertion that covers it. The runs are
described in the verification plan.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - A, B and C carry a new prefix back to back. C's read is forwarded
       only A's insert, so C writes wA + wC over B's wA + wB and one weight
       is lost for every packet of the run.
     - high
     - The controller issues every write and corrects each result with its
       own previous decision for the level, hits as well as inserts.
     - ``floods``
   * - O2
     - A fills empty slot 5 and B, which read the bucket before A's write,
       also picks slot 5 and overwrites A's key.
     - high
     - The previous decision's slot is never empty for the next packet, and
       the partition reports its two lowest entries so that a victim can
       still be chosen.
     - ``floods`` (new prefixes in one bucket)
   * - O3
     - In a chained relocation an entry was in no searched place for six
       cycles, so a packet of it inserted a second copy.
     - high
     - Relocation is a single hop, and the entry that a victim replaces is
       dropped and counted. Every key is always in a bucket, a relocation
       register or the stash.
     - ``miss``; assertion that no key hits in both ways
   * - O4
     - A relocation write and the next victim's read claimed the same R
       slot.
     - high
     - Victim reads have the R slot first; a relocation write takes one of
       four write chances, in order of age.
     - ``miss``; assertion that no SRAM gets two accesses in a cycle
   * - O5
     - A stash hit raised an entry whose move already carried the old score,
       and the move's report then removed the updated entry.
     - medium
     - A stash hit cancels the running move and reinserts the entry with
       the packet's own write.
     - ``moves``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - An AHB transfer in the first cycle after ``hresetn`` completed while
       the slave was still in reset behind a synchronizer.
     - high
     - ``hresetn`` is a synchronous input on the AHB budget.
     - ``hreset``
   * - L2
     - A reset of one domain lost or tore the configuration; back-to-back
       writes changed the held word under a capture.
     - high
     - The ``clk`` copy belongs to the AHB reset domain, both handshake ends
       reset together, and a write completes only after the acknowledge.
     - ``rst``, ``hreset``, ``config``
   * - L3
     - A flood on one bucket kept every relocation write into it abandoned,
       and the stash stayed full.
     - high
     - Four attempts, then the entry is dropped and counted. A stash hit is
       reinserted by the packet instead of waiting for the move.
     - ``stash``
   * - L4
     - Keys that collide under a linear hash collide under every seed.
     - high
     - Sixteen 4-bit S-boxes before the fold.
     - ``flush`` (a seed change that spreads colliding keys)
   * - L5
     - Stash entries and kept rows survived a flush and were written back
       after ``pkt_ready`` rose.
     - medium
     - A flush stops acceptance and moves, drains, clears every row, side
       row, register and stash, then every metadata row.
     - ``flush``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - At 120 by 165 um the partition could not hold its cells at 53%, and
       its pin channels were 6.6 um wide.
     - high
     - The outline is set from the synthesized area at 53%.
     - first placement of the partition (runs)
   * - B2
     - Two misses in a row with victims for one bank wanted the same R slot
       for a write and a read.
     - high
     - As O4.
     - ``miss``
   * - B3
     - Victims sat in the stash for eight cycles, so a run of misses kept
       it three-quarters full with nothing waiting.
     - high
     - Running moves live in six relocation registers; the stash holds only
       entries that wait.
     - ``miss`` (stash count read through ``STATUS``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A move chose empty slot s of bucket b; a packet that had read b
       earlier inserted into s after the move's read, and the move then
       wrote over it.
     - high
     - A kept side row records every slot written since its read, and a
       move whose chosen slot was written is abandoned.
     - ``moves``
   * - R2
     - Three relocation registers ran out in a sustained miss flood, and
       the partition needed a fourth kept row.
     - high
     - Six registers (life 16 cycles) and three side rows beside two lookup
       rows, with the timing fixed so that both bounds hold.
     - ``miss``; assertions on free registers and side rows
   * - R3
     - A flooding prefix caught in a move was abandoned four times and
       dropped with all its score.
     - high
     - A stash hit reinserts the entry with the packet's write and cancels
       the move.
     - ``moves``, ``stash``
   * - R4
     - ``hresetn`` alone reset the seeds under a live table, so a key could
       end up in both ways.
     - high
     - The synchronized ``hresetn`` starts a table clear.
     - ``hreset``
   * - R5
     - The lookup command (edge A+2) and the write command of the packet two
       ahead (edge A+8) needed the one command bus in the same cycle.
     - high
     - Write commands are taken at A+9 and relocation commands at A+10, so
       the three commands have their own phases.
     - every run; the command word carries its access kind

Five slots
----------

With ``SLOTS`` = 5 each partition holds three key SRAMs and two metadata
SRAMs, 40 in all, and the partition's floorplan, the strip, the buses, the
power grid and the clock targets changed with it. The cases below were worked
against the specification as it first stood for five slots (a partition of
two SRAM rows and a band, 99.36 by 194.40 um). Figures that rest on the
four-slot runs or on synthesis before repair are estimates. The Fix column
says what was done; run 09 and the run table give the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A bucket of five slots holds 480 bits, and the mapping spreads it over
       five SRAMs (640 bits), leaving the upper half of key SRAM 2 and three
       fields of metadata SRAM 1 empty. Slot 4's 32-bit field fits in the
       free half of key SRAM 2, so four SRAMs (512 bits) would do. The fifth
       SRAM costs 8 x 1,404.5 = 11,236 um2 of macros and 40 mW at 5 mW each,
       and five slots take as many SRAMs (40) as six.
     - medium
     - Not taken. The packing rule of Table organization (key SRAMs
       ``ceil(SLOTS/2)``, metadata SRAMs ``ceil(SLOTS/4)``) holds for every
       ``SLOTS`` from 4 to 8 and keeps a slot's field in the same place
       whatever ``SLOTS`` is; the cost of the fifth SRAM is carried in the
       area and power figures. Packing slot 4's field into key SRAM 2 stays
       a possible change, with the runs named here as its tests.
     - open
   * - S2
     - The 99.36 by 194.40 um partition gives a strip of about 975 by 199 um
       (hub and AHB region of 7,617 um2 at 40%), 4.9:1 against about 6:1.
       The stated reason does not hold, because only two SRAMs need to stand
       one above the other. A core of 106.06 by 170.1 um (the same
       18,010 um2) holds key SRAMs 0 and 1 stacked at the east edge with
       pins west. Key SRAM 2 faces them across an 18 um channel and stands
       back to back with metadata SRAM 0, which faces metadata SRAM 1 across
       a second 18 um channel. These three stand in one row at mid-height
       (4 x 16.72 + 2 x 18 = 102.9 um). Bands of 43 um above and below the
       row take the crossing nets and the 340 pins, and the strip comes to
       1,074 by 179 um, 6.0:1.
     - high
     - Taken, with soft bands of 4.32 um along the row of three, which it
       needed to route (Partition floorplan). The core is 106.11 by
       170.10 um and the strip 6.1:1.
     - run 09: global and detailed routing of the partition, the top's
       floorplan; CI floorplan check
   * - S3
     - Planned size by unit says that the sign-off limits plan 21,000 cells
       for a partition and 54,000 for the top. The locked limits plan 42,000
       and 34,000, and the size check allows 1.5 times the plan, so the top's
       own 53,285 cells at five slots exceed the 51,000 allowed by 2,285.
     - high
     - The project's copies of the locked limits were out of date. They now
       equal the lock (21,000 and 54,000 planned cells, so 81,000 allowed at
       the top), as Planned size quotes.
     - sign-off size check of both levels
   * - S4
     - Power sizes the grid for 27.5 mW a partition, which is the four-slot
       figure. At five SRAMs a partition draws 5 x 5 + 5.8 = 30.8 mW (its
       4.9 mW of logic scaled by 16,002 / 13,430 cells), or 43.7 mW if each
       SRAM draws the 7.57 mW that the four-slot sign-off reported (22.7 mW
       in three). The top then draws 268.7 mW (384 mA at 0.7 V) or 371 mW
       (531 mA) against 242.9 mW (347 mA). Static drop is linear in current,
       so the four-slot top's 1.62% (VDD) and 1.65% (VSS) become 1.79% and
       1.83%, or 2.48% and 2.52% against 2%. The partition's own drop stays
       under 0.25% of its 1%.
     - medium
     - The feed points now stand for 16 um bump pads, with points on every
       M9 strap of the rail under a pad, in place of one point a bump. No
       grid-only analysis was run. On the routed five-slot top the drop is
       1.51% VDD and 1.41% VSS, with 43.6 mW a partition.
     - sign-off static IR drop of the top (run 10)
   * - S5
     - At 1.119 ns the five-slot partition synthesized (ideal clocks, wires
       by fan-out, before repair) with a worst slack of -59.3 ps and a total
       of -2,947 ps, against -22.0 ps and -150 ps at four slots. The
       four-slot worst paths ran from the decayed scores into the relocation
       choice. At five slots all ten worst start at the write command's slot
       and bucket bits in the command register and end in the decayed scores
       or in chunk 4 of a kept row, which is the merge of the edge-A+4 write
       into the captured row. The top's own worst slack goes from -40.3 to
       -58.3 ps.
     - medium
     - None needed so far: the partition placed at +76.9 ps (ideal clocks)
       and the routed run passes sign-off setup. The proposed one-hot decode
       stays on file for a later change of the RTL.
     - setup at SS after the partition's first placement, then sign-off
       setup
   * - S6
     - Clock structure sets 56 ps of skew at SS for the partition's own
       flops. The routed four-slot partition, with the same tree settings,
       had 90.6 ps at SS (leaves 463.6 to 554.1 ps), three times the 30 ps
       bound given to the tree builder, so the builder does not spend only
       what it is given. The five-slot core is 38% taller and 51% larger,
       with 2,400 row flops against 1,920. The top's target of 112 ps equals
       the 111.8 ps of the four-slot top, which leaves nothing for the
       taller partitions.
     - medium
     - The targets stay as derived. The builder's ``-balance_levels``
       changed nothing; clock wires on M4 and M5 with estimates to match,
       and delay buffers on the early port registers, narrowed the
       estimated spread but not the routed one, so neither was kept (run
       09). The spread lay in the gated branches, one clock gate standing
       for up to 128 flops across the partition: the partition's tree now
       copies its gates and is timed with no skew on purpose, and the top
       moves a partition whose flops come after its own mean onto the net
       above its clock pin's buffer (run 13). Both levels then meet the
       targets (run 14).
     - the project's clock check on the routed partition and top;
       sign-off port skew
   * - S7
     - The floorplan stage still builds the four-slot partition. Its macro
       placement takes the SRAMs in name order into one row of three (key
       SRAMs 0, 1 and 2) and leaves both metadata SRAMs unplaced, its outline
       follows a 1.6 aspect rather than two SRAM rows and a band, and the
       repeater placement that Buses over the partitions describes does not
       exist yet. The RTL is already at ``SLOTS`` = 5.
     - medium
     - Done: macro placement, outline, pins and repeaters follow the
       floorplan chosen under S2.
     - CI flow through global placement of the partition; CI floorplan
       check
   * - S8
     - RTL freeze still names commit 2a5ed48 as frozen, with a partition of
       90.666 by 142.56 um and a strip of 953.64 by 146.88 um (6.5:1), kept
       from then on. The five-slot RTL changes ``pre_pkg`` after that commit,
       and Partition floorplan now gives 99.36 by 194.40 um, so the
       specification states two outlines for one design.
     - medium
     - Done: RTL freeze names the five-slot commit and the new outline.
     - CI floorplan check (outline and utilization)
   * - S9
     - Partition (under Micro-architecture) still says that the partition
       drives three SRAMs. Partition floorplan derives the height with a
       21.6 um band while its text fixes 21.84 um (both round up to
       190.08 um of rows, which leaves 22.08 um between the rows), and
       gives a logic strip of 26.86 um where 95.04 - (3 x 16.72 + 18) =
       26.88 um. Planned size by unit cites ``make unit-counts``, which the
       Makefile does not have.
     - low
     - Done: the micro-architecture says five SRAMs, the band and strip
       figures left with the floorplan of S2, and ``make unit-counts`` is in
       the Makefile.
     - the specification's own tables

These cases held: a bucket is still one access at the bucket address in
every SRAM, the partition's core is at 52.8% start utilization, its 340 pins
need about 340 of the 1,980 places at two M4 tracks on its west edge, the
band's 844 crossing nets meet about 945 tracks, the buses use at most 1,002
of about 2,600 M6 tracks over a partition, the 2,004 repeaters fill 4.6% of
a 7.56 um channel at two per pin height, the five-input lowest-two matrix
is not among the ten worst synthesized paths, and the clock table's
arithmetic is right, with the four-slot top's leaves at 916 to 1,028 ps at
SS under its 1,100 ps insertion target.

ECO revision: insert hold
-------------------------

The functional ECO (specification, Functional ECO: insert hold) was reviewed
before its layout by a reader who had not written it, with the
requirements, the specifications and the planned RTL and gate-level change.
The reader worked the cases below through the RTL patch and the interface
specification, traced the routed base netlist and the patched RTL's
synthesized netlist, ran static timing at SS on the base's routed database,
and simulated patched and unpatched copies of the sources.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The patch changed the RTL alone. With the base model and testbench,
       ``+test=stash`` fails on the ECO RTL ("STATUS reserved bits 7:4:
       expected 0, actual 0xf") and 24 counters differ from the model
       (level 0: ``INSERTS`` 34 against 37, ``ABANDONED`` 14 against 23);
       ``+test=hreset`` fails the same way. No test sends a second packet of
       a held key, a hit or stash hit while held, or a reset while a level
       holds.
     - high
     - The model implements the revision behind one setting, the bench
       expects ``HELD`` from it, and directed runs cover each row of the
       interface table (patch ``eco/verification.patch``).
     - ECO bench runs ``+test=hold +then=hold_resets``, and every base
       run with ``+revision=eco``
   * - E2
     - The plan gave ``dec_skip`` the held miss alone, which holds
       ``rst_n`` but not the clear. The RTL clears ``dec_skip`` with the
       decision register at ``clear_command``, so at a phase-1 edge with a
       clear, a valid packet, the hold and no hit, the RTL gives 0 and the
       plan 1. It cannot happen in operation (the clear follows the drain),
       but equivalence compares it.
     - medium
     - ``dec_skip`` takes the held miss and the decision register's own
       input (``dec_valid``'s D, which is zero at reset and at a clear).
     - sign-off ``equiv`` on the ECO netlist (6 of 6 items)
   * - E3
     - The interface table said a held miss changes no counter and sends no
       relocation command. ``PARITY_ERRORS`` counts the lookup reads of
       every phase-1 edge, held or not, and the frame's relocation command
       can be a stash retry, which the draining relies on.
     - medium
     - The held-miss row names the counters that stay, counts parity
       errors as in the base, and allows a stash retry in the frame.
     - the interface specification; parity errors cannot be injected from
       the ports, so no bench run covers that row
   * - E4
     - The table described a miss at the edge at which the stash becomes
       full. The stash takes entries only at phase-0 edges and decisions
       fall on phase-1 edges, so that miss cannot happen; the real case is
       the miss decided at the next edge, which is not held and may evict.
     - low
     - The row gives that case and the three-edge gap to the first held
       decision.
     - ``+test=hold`` (the model's flag follows the stash as the design
       holds it, one edge after a report files an abandoned move)

These cases held: the flag is per level, and a held miss scores its weight
and writes, evicts, inserts and counts nothing while the other levels insert
as before; a stash hit while held can still evict, as the specification
says; set at four entries and clear at one leaves no edge-to-edge
oscillation; with every miss held and no stash hits there are no victims
and retries end within four attempts, so the stash drains, and the hold
lasts only while stash hits send victims that are abandoned back into the
stash; stale marking, victim registers, cancels and reports depend on
``dec_victim`` and ``dec_cancel``, which are 0 for a held miss; gating the
previous-decision flops removes every correction by a held decision, and
neither the A+4 capture nor the kept rows need a write after a lookup;
``HELD`` is reset by ``rst_n`` only and kept through ``hresetn``; no new
gate lands on the controller's worst path (``result[0][156]`` to
``dec_victim_key[7]``), and the gated endpoints had 226 to 530 ps of setup
slack at SS; the plan's count was about 110 cells against 150.

Spare pool and metal-only ECO (release 1.1)
-------------------------------------------

The spare pool (specification, Spare cells) and the insert hold rebuilt on it
as a metal-only change (specification, Functional ECO: insert hold) were
reviewed by a reader who had written neither. The reader compared the new
gate network with the RTL patch and the 1.0 gates in every input
combination, and ran the ECO script on the routed 1.1 base in a folder of
its own, routed, extracted and timed at SS and FF. The script was changed
while the review went on. Each row gives the case as it failed and the fix
that removed it or is still needed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The ECO stopped before routing with "Attempt to disconnect term L of
       dont_touch instance spare_config_tie_13". A tie whose loads are all
       claimed gives up its net, but every tie is marked do-not-touch, and
       the database refuses to disconnect a pin of such a cell.
     - high
     - The tie's mark is cleared before its output is disconnected. It
       should be set again afterwards, so that no later step removes the
       tie. From run 25 the tie is never disconnected: it keeps its net,
       with its output the only pin, and only the net's wires go.
     - the ECO stage itself, which must end with 0 cells added, removed
       and moved (so it did in the routed trial with this fix)
   * - P2
     - A level cluster stands at the mean of thirteen registers up to
       170 um apart. Level 2's ``command_valid[0]`` is at (381.0, 12.4) um
       and its cluster at (509.9, 56.2) um; level 1's
       ``command_valid[1]`` is at (734.7, 140.4) um and its cluster at
       (592.2, 129.1) um. The AND in front of each took a spare 169 and
       152 um from the flop, and level 2's ``skip_write`` a flop 175 um
       away, so the phase-decoded valid ran to the cluster and back.
       Routed at SS: -18.0 ps at level 1's and -16.3 ps at level 2's
       command valid (AND2x2 output slew 215 ps). It is the failure of the
       1.0 trial with the command-valid gate far from its flop.
     - high
     - A gate in front of a flop goes in at the start of the buffer chain
       that carries the flop's input, beside the logic that drives it, and
       the chain carries the gated signal on. ``skip_write`` takes the
       spare flop nearest the decision registers. From run 25 each level
       has four clusters, beside its decision group, each command-valid
       register and the previous-decision pair (specification, Spare
       cells), and every spare the insert hold takes lies within 26.4 um
       of its gate's place.
     - routed trial of the fixed script: the command-valid inputs at
       +205.5 to +329.5 ps at SS; run 25: worst setup slack through a
       spare +88.7 ps at SS (``make eco-spare-distance``) and the ECO
       revision's sign-off ``slack``
   * - P3
     - The ``STATUS`` decode took the address bits into the configuration
       cluster at (503.2, 119.3) um, 122 um from the snapshot address
       register, on the x1 flops' own outputs. Routed: 8 pins over the
       320 ps slew limit (worst 428.4 ps, and 414.6 ps at
       ``snapshot_address[6]``, whose base loads went over too), and the
       base's own path from that bit to ``snapshot_word[8]`` at -17.3 ps
       against its 1.119 ns. Decoding beside the register left bit 2,
       whose flop stands at (495.4, 58.6) um, on a 178 um branch (566.6 ps,
       5 pins over, -2.4 ps). Bit 0 then taken from a buffered copy that
       runs into the hub and back gave -14.2 ps at ``snapshot_word[6]``.
     - high
     - The ``ahb`` cluster stands beside the slave's state and address
       registers. The bits there are decoded in it, bit 0's inverse is made
       from the register's own output, one match signal runs to the
       configuration cluster, and bit 2 joins the decode there.
     - routed trial of the fixed script: setup +36.0 ps, hold +14.8 ps,
       no pin over a slew or capacitance limit; sign-off ``electrical`` and
       ``slack`` of the ECO revision (not yet run)
   * - P4
     - The insert hold as built takes both AOI21x1 of every level cluster
       (``at_most_one_n`` and ``release``), since the script builds the
       OA21 term from AOI21 where the pool table allows OAI21, and all four
       OR2x2 of the level-2 cluster (three ``STATUS`` ORs stand where the
       snapshot word's buffers were, beside that cluster). The rule that a
       cluster holds twice what the insert hold used there fails for AOI21.
       A second change of this shape finds its next AOI21 in another
       cluster, 36 to 67 um away.
     - low
     - Run 25: the counts of each level cluster were set so that every
       cluster keeps at least what the insert hold took there, function by
       function (four AOI21x1 and eight OR2x2 in each decision cluster,
       among others).
     - the ECO stage's pool table, which stops the stage where a cluster
       keeps less than it gave; seen failing with half of level 0's AOI21x1
       removed (``make eco-pool-fault``)

These cases held. Every changed flop input of each level (hold flag,
``INSERTS``, ``VICTIMS``, ``dec_victim``, ``dec_write_key``, ``dec_skip``,
``skip_write``, both command valids and both previous-decision flops) and
``HELD`` with ``STATUS`` bits 7:4 at address 0x001, with ``rst_n`` and
``hresetn`` each active, equal the RTL patch and the 1.0 gates in every
input combination, with the cell functions and pin names of the kit's
Liberty. The check failed, as it should, on swapped AOI21 inputs, a keep
term without the enable, address bit 9 of the wrong polarity and an OAI21
pin named C. The ``dec_skip`` loop is a flop behind the decision registers'
gate, whose enable it reads and whose test enable is ``scan_en`` through
buffers alone, so in functional mode both load exactly when the enable is
high. Every claimed flop stays on a ``clk`` leaf and keeps its scan links
between two ``clk`` flops of its chain, so no chain gains an end or a
synchronizer stage. No claimed spare keeps an input on a tie net, every
unclaimed spare keeps all of them, and no cell or fill differs from the
base. No hold miss was left after routing, so the spare-buffer repair did
not run there. On placement estimates of the first script it mended the one
miss (``snapshot_word[7]`` at -1.9 ps, where the ``STATUS`` OR had taken
the place of a hold buffer) with the configuration cluster's BUFx2 1.4 um
away, giving +9.8 ps.
