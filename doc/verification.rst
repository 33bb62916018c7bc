Verification plan
=================

Lancetfish-PRE is verified at the top level by one self-checking testbench
(``lancetfish_pre_tb``) against a reference model. The model was written from
the specification and the interface specification, not from the RTL, and
predicts cycle by cycle the four scores of every accepted packet, the
counters and the stash counts in ``STATUS``. The bench drives the parser and
AHB ports, compares every ``score_valid`` cycle with the model, and reads the
counters back once traffic has drained. A run ends with ``BENCH PASS`` only
when every comparison held and a run-specific number of checks was made. The
partition is tested where it stands, through the top.

The scenarios are written for any ``SLOTS`` from 4 to 8 (two exceptions at 8
are listed under Known gaps). They count their keys in slots, so a bucket
that a scenario fills holds exactly ``SLOTS`` entries, and a scenario that
needs one empty slot leaves the last one free.

Runs
----

Each run is selected with ``+test=NAME`` and has a watchdog that ends it with
``BENCH FAIL``. On the machine of run 29 the seven runs of the partition's
configuration took 16 s together (``stash`` 4.2 s, with its 4,097-epoch
case twice, before the third round of run 30), within the 40 seconds that the sign-off command asks for; on
an earlier machine all runs together took 39 seconds, most of it in
``moves`` and ``ways``, whose scenarios search for keys of given buckets.

============ ===================================================================
Run          What it exercises
============ ===================================================================
workload     6,000 packets at full rate from 640 prefixes with skewed reuse and
             mixed lengths; prints ``FIGURE mpps`` and
             ``FIGURE score_latency_cycles``, and gives the activity for power;
             the score trace is compared with its reference (below)
floods       one prefix flooded new and then established; new prefixes back to
             back into one bucket and one bucket pair; hits in relocation
             registers and their cancels
miss         new keys into one bucket pair with a victim every frame, all aimed
             at one partition; a second part with keys whose way-1 lookup and
             relocation hashes differ if either is wrong
stash        a flood keeps one bucket in flight, so moves are abandoned, the
             stash overflows and entries run out of attempts; hits on stashed
             keys; the stash drains to zero in ``STATUS``; with random seeds
             and epochs of 16 cycles, a level-0 victim whose move was abandoned
             waits alone in the stash for 4,097 epochs behind a victim in every
             frame, then returns as a stash hit, and in a second round is
             retried once the flood stops and then returns; both times it must
             score its weight alone; in a third round it returns 8 epochs after
             its stamp and must score its decayed score plus its weight;
             ``STATUS`` snapshots (below) while the stash fills
moves        a relocation whose chosen slot a later insert takes is abandoned and
             retried; a flooding prefix is evicted and hit every frame through
             cancel, abandon and stash, and keeps its whole score; a key evicted
             again after its move was written and before its report, with the
             second eviction four and five frames after the first; with epochs
             of 128 cycles, a victim needed right after the packet ahead filled
             a slot that the scrub emptied, and a scrub and a move that wait for
             the same bucket
ways         victims from way 1 moved into way 0 every frame, overlapping so
             that all three side rows are busy, first over weaker entries and
             then into slots that the scrub emptied; a victim needed right after
             the packet ahead filled the same bucket, in each way; four moves
             into way 0 in consecutive frames that wait, drop and are cancelled
             while every side row is busy; two moves into one way-0 bucket
             on either side of an epoch tick, where the older one writes slot 3
             while the younger one, in side row 2, waits to write slot 2
epoch        a short epoch length set before a flush; decay over 18 epochs;
             ``EPOCH``; an entry older than 4,096 epochs removed by the scrub,
             also in way 1; a way-1 entry left to decay for 132 epochs in a
             bucket that the scrub does not reach, still a hit; counters
rst          ``rst_n`` alone in mid-traffic; ERROR on counter and status reads
             during the reset; configuration kept; a parser offer from the first
             cycle after ``rst_n`` rises, not taken until the clear ends; all
             four scores zero from the fifth edge after ``rst_n`` falls
hreset       ``hresetn`` alone in mid-traffic; a write and a read in the first
             ``hclk`` cycle after it rises; reset values; counters kept
flush        flush and seed write in mid-traffic; a seed change that spreads
             keys that collided under the old seed
config       pipelined configuration writes with read-back; a weight write
             during traffic; an epoch length below 16; score saturation
ahb          the register map, every ERROR case, byte and halfword reads,
             counters and ``CLEAR_COUNTERS``
============ ===================================================================

STATUS snapshots
----------------

A ``STATUS`` read returns the word captured at one ``clk`` edge, and the
word must not change until the next capture, although the read completes
two to three ``hclk`` cycles later. The ``stash`` run issues six rounds of
eight ``STATUS`` reads back to back while its flood fills and drains the
stashes. At RTL the word is captured three ``clk`` edges after the read's
address phase (the request toggle and the two synchronizer edges); in a
netlist a toggle that lands close to a ``clk`` edge can take one more, so
edges +3 and +4 are both accepted. Each stash count must read as the model
held it before one of those edges, and exactly so where the two agree,
however the count moves until the slave takes the word (up to two ``clk``
edges before the read completes). The bench records the count per edge as
the design shows it (an abandoned move files its entry one edge after its
report), and the run fails unless some count moved after a read's capture
edges and before the slave took its word (8 of 192 counts in the run of
the base bench at ``SLOTS`` = 5). The bits that never change under
traffic (``RUNNING`` = 1, ``CLEARING`` = 0 and the reserved bits) are
compared in every such read. With
``tests/cases/snapshot_word_follows.patch``, which lets the word follow
the selected value at every edge, the case fails in both benches::

   BENCH FAIL STATUS stash entries of level 0 read 3 at edges 449 to 458,
   the model held 4 4 before edges 452 to 453, and moved before the slave
   took the word

RTL assertions check that a key never hits in both ways of a level, that no
SRAM gets two accesses in one cycle, that a side row is free whenever a read
needs one, that a victim's relocation command leaves the hub at A+9, that
no relocation register is needed while all six are busy, and that the
snapshot address is stable over the two ``clk`` edges before each capture
(below).

Score trace
-----------

The workload run prints one line for every cycle in which a score leaves the
policer port, and compares it with the reference
``tests/cases/workload_scores.txt``:

======================= ========================================================
Field                   Contents
======================= ========================================================
cycle                   ``clk`` edges since ``rst_n`` rose, in decimal
word                    ``{score_p64, score_p56, score_p48, score_p32}``, 16 hex
                        digits
======================= ========================================================

The bench prints the pair as ``SCORE cycle word``, and the reference holds the
pairs alone, after header lines that begin with ``#``. The run fails at the
first pair that differs, at a score beyond the end of the reference, when the
reference has pairs left over, and when the reference cannot be read. A header
line names the ``SLOTS`` that the reference was written at, and a run at any
other ``SLOTS`` fails, because the victims and so the scores may differ. The
reference is listed as bench data of both levels, so the gate-level
simulations of the synthesized and final netlists make the same comparison.

The reference is written by the bench itself, at RTL. When a change of the
design or of the workload is meant to change the scores, run the bench and
then repeat its workload run with ``+scores=none``, which prints the trace and
compares nothing:

.. code-block:: sh

   signoff run signoff/lancetfish_pre.toml --only design,bench --out build/signoff/scores
   slots=$(sed -n 's/.*int SLOTS = \([0-9]*\);.*/\1/p' rtl/pre_pkg.sv)
   { echo "# score trace of bench run test=workload at SLOTS = $slots, written at RTL by that run" \
          "of 'signoff run signoff/lancetfish_pre.toml --only design,bench --out build/signoff/scores'" \
          "repeated from its command file with +scores=none"
     sh -c "$(cat 'build/signoff/scores/bench/run.test=workload.log.cmd') +scores=none" |
       sed -n 's/^SCORE //p'; } > tests/cases/workload_scores.txt

The workload run of the first command fails when the scores have changed,
and the other runs must pass. Look through the differences before the new
reference is committed.

Scan exceptions
---------------

The functional constraints give the paths from ``scan_in`` and to
``scan_out`` two cycles for setup, with hold left at the launch edge. These
four multicycle exceptions hold only because no flop takes scan data while
``scan_en`` is low, and ``scan_out`` is read only while the chains shift.
The testbench stands behind them as follows:

======================== ======================================================
Exception                Check behind it
======================== ======================================================
setup 2 from ``scan_in`` ``scan_controls_low`` and the random ``scan_in``
hold 1 from ``scan_in``  ``scan_controls_low`` and the random ``scan_in``
setup 2 to ``scan_out``  ``scan_controls_low`` and the shift simulation of the
                         netlists
hold 1 to ``scan_out``   ``scan_controls_low`` and the shift simulation of the
                         netlists
======================== ======================================================

The immediate assertion ``scan_controls_low`` is evaluated at every rising
edge of ``clk`` and ``hclk``. It ends the run with ``BENCH FAIL`` when
``scan_en`` is high, or when ``test_mode`` is high outside the one window in
which ``rst`` takes ``rst_n`` past its synchronizer on purpose. A bench flag
is set just before ``test_mode`` rises there and cleared just after it
falls, and nothing else opens the window.

Every run also drives ``scan_in`` with a fresh random word at every ``clk``
edge. The word comes from ``$urandom``, which the simulator seeds for each
run, so a run repeats from its command line, and the bench's own generator,
which chooses the packets, is left alone. The RTL does not read
``scan_in``, so at RTL this only exercises the ports. The chains are
stitched in the layout, and in the gate-level runs of the final netlists
every score is still compared with the model, so a ``scan_in`` bit taken
by a flop while ``scan_en`` is low would show as a wrong score. The
partition's gate-level runs put its netlist into the same bench, and so
cover the partition's chains as well as the top's.

On the ``scan_out`` side the shift simulation holds ``scan_en`` high for
its whole run and compares ``scan_out`` one edge at a time, so it never
samples ``scan_out`` with ``scan_en`` low.

The assertion was seen to fail with ``+scan_fault``, which raises
``scan_en`` for four ``clk`` cycles after the 1,500th edge. The workload
run is repeated from its command file with the plusarg added:

.. code-block:: sh

   signoff run signoff/lancetfish_pre.toml --only bench --out build/signoff/bench
   sh -c "$(cat 'build/signoff/bench/bench/run.test=workload.log.cmd') +scan_fault"

and ends with::

   BENCH FAIL scan_controls_low: scan_en 1 and test_mode 0 at edge 1501 in functional mode

The ``test_mode`` half was seen to fail on a copy of the bench whose ``rst``
run raises ``test_mode`` without setting the flag: that run ends with
``scan_en 0 and test_mode 1 at edge 7320``.

Snapshot crossing bound
-----------------------

The functional constraints bound the paths from the snapshot address
register (``hclk``) into the snapshot word (``clk``) to 2,000 ps, where
every other crossing path has one ``clk`` period (specification,
Crossings). The bound holds because the slave changes the address only at
the edge that toggles the request, and the word is captured two ``clk``
edges after the synchronizer's first stage took the toggle. The concurrent
assertion ``snapshot_address_settled`` in ``pre_cfg_clk`` checks that at
every capture outside reset the address equals its value two ``clk`` edges
before; it runs in every RTL run of both revisions' benches, which pass
with it (run 30). It was seen to fail on a copy of the RTL with
``tests/cases/snapshot_address_late.patch``, which makes the slave's
address register follow its request one ``hclk`` edge later: every one of
the 12 runs of the top's bench ends with::

   %Error: pre_cfg_clk.sv:228: Assertion failed in lancetfish_pre_tb.dut.u_cfg_clk:
   snapshot address changed within two clk edges of its capture

while the scores still match the model, since the late address still
settles before the capture there.

ECO revision
------------

The ECO revision (interface specification, ECO revision: insert hold) is
verified by the same testbench with one patch, ``eco/verification.patch``,
which ``make eco-sources`` applies to a copy with the RTL patch. Every run
of the ECO configuration passes ``+revision=eco``. With that setting the
model keeps a hold flag and a ``HELD`` bit for each level. At every edge it
updates the flag from the stash count as the design holds it before that
edge (an abandoned move, which the model files at its report edge, counts
from the edge after), decides a packet at A+7 with the flag from before
A+7, and answers a held miss with the frame weight alone. Without the
setting the flag stays clear and ``HELD`` reads 0, so the patched bench
still runs the base design.

Every ``STATUS`` read compares bits 7:4 with the model's ``HELD`` over the
edges of the snapshot, where the base bench expected zero, and the monitor
checks that every held miss scores exactly its weight. A ``CLEAR_COUNTERS``
clears the model's ``HELD`` only if the flag was clear over the whole
write. Where the model cannot know the bit, it is not compared until the
flag sets again: when the flag changed during a ``CLEAR_COUNTERS`` write,
and when the flag set while a table clear was waiting, since the model does
not place the clear command to the edge.

The sign-off command asks for all runs together to stay under 40 seconds,
so the ECO configuration keeps twelve runs by pairing ``flush`` with
``config`` and the two new tests in one simulation each (``+then=NAME``
starts the second test after both resets, with a fresh model).

============ ===================================================================
Run          What it checks
============ ===================================================================
hold         Levels 1 to 3 get seeds of their own, so only level 0 holds. The
             stash of level 0 is filled as in ``stash``, then fresh prefixes
             (each sent twice, one packet apart or back to back), evictors
             and established keys keep coming until the flag has cleared and
             inserts have resumed. Beside the comparison with the model it
             checks that misses were held, that a prefix held twice gets its
             weight again, also in the frame right after its held miss, that
             evictors were
             held, hits while held, misses held with two stash entries and an
             insert with one, level-0 ``INSERTS`` equal to level 1's less the
             prefixes that level 0 never inserted, level-0 ``VICTIMS`` one for
             each evictor not held, no held miss and no victim in levels 1 to
             3, and ``HELD`` = 0001. A second flood writes ``CLEAR_COUNTERS``
             while the flag is set (``HELD`` stays 1), ``HELD`` is still 1
             after the flag clears, and a ``CLEAR_COUNTERS`` with the flag
             clear makes it 0. Last, ``STATUS`` snapshots (above) with
             ``HELD`` among the fields: from a clean table with ``HELD`` clear,
             a flood fills level 0's stash while ``STATUS`` is read back to
             back, and each round starts its reads one ``hclk`` cycle later
             (at most ten rounds) until one read's capture edges come before
             ``HELD`` rises and its word is taken after. That read must
             return ``HELD`` = 0, and the run fails if no round gives one
             (three rounds at ``SLOTS`` = 5, four at 8).
hold_resets  ``rst_n`` alone while level 0 holds: ``STATUS`` answers ERROR
             while the engine is in reset, a read in the first cycle after
             ``rst_n`` rises shows ``HELD`` = 0 if it completes, and a read
             once the engine is out of reset does. ``hresetn`` alone while
             level 0 holds: the first ``STATUS`` read after it reads ``HELD``
             = 0001, a new prefix sent twice after the clear scores 1 and then
             2, and ``HELD`` stays set until a ``CLEAR_COUNTERS``.
============ ===================================================================

The rule changes three base runs, whose checks now follow the model:
``stash`` fills the stashes of all four levels (``HELD`` reads 1111 at its
end), ``hreset`` fills those of levels 1 to 3 before its clear, and ``ahb``
and every ``STATUS`` check read bits 7:4 that are no longer zero. The
sustained workload never holds (``HELD`` = 0 on all levels at its end), and
its score trace with ``+revision=eco`` equals the base's, so
``tests/cases/workload_scores.txt`` serves both revisions.

ECO layout checks
-----------------

Beside the sign-off command's ``frozen`` check, the ECO stage and two make
targets check the metal-only change itself (from run 25):

* The ECO stage stops if any cell differs from the base in master, place or
  orientation, if more than 150 spares are taken, if a spare's pin is over
  a slew, capacitance or fanout limit on the extracted wires at SS or FF
  (from run 30; its test, run on the report of run 29's routed ECO edit,
  names the nine spare pins over the slew limit there), and, after the gates and
  again at the end, if a cluster from which it took a spare keeps less of
  that function than it took (``reports/spare_pool.txt``, specification,
  Spare cells). ``make eco-pool-fault`` runs the stage on the base with half
  of level 0's AOI21x1 spares removed (``tests/cases/spare_pool_cut.tcl``)
  and passes only if the stage stops with the pool table's FAIL line; in
  run 25 it did: ``FAIL pool gates: level0 AOI21, 2 in the pool, 2 used, 0
  left (at least 2)``. Run on the routed base of the first 1.1 pool
  (commit 83ea9bb, rebuilt), the stage stops at nine places, among them
  both AOI21x1 of every level cluster and all four OR2x2 of level 2's.
* ``make eco-spare-distance`` lists each spare taken with its distance from
  its gate's place, the farthest pin it drives and the worst setup slack
  through it at SS on the routed ECO revision; it fails if it reads no spare
  or cannot find one. It is a report: the 30 um of the specification is not
  enforced by it.
* ``make layer-diff`` compares the two revisions' GDS: the top cell's
  placements of cells and of via cells, and its own shapes layer by layer.
  It fails on a file without the top cell (seen on the partition's GDS).

The seven hand-planted ECO faults of run 22 were not simulated again in run
25, since neither ``eco/rtl.patch`` nor ``eco/verification.patch`` changed.

The ``HELD`` snapshot case was seen to fail on the ECO netlist of run 30,
built again from that commit's script on the base of run 31, whose
``STATUS`` OR stood behind the word's hold logic (run record 31). The
simulator ran ``+revision=eco +test=hold`` on it four-state from X, with
the kit's cell models and no timing; the ECO bench without the case passes
on that netlist::

   BENCH FAIL STATUS HELD of level 0 read 1 at edges 5221 to 5230, the
   model held 0 0 before edges 5224 to 5225, and moved before the slave
   took the word

Known gaps
----------

* The ``STATUS`` snapshot cases take the capture edges from the address
  phase (+3 or +4), not from the design. A netlist whose capture came two
  edges late would be judged against the wrong edges.
* Parity errors cannot be produced from the ports, since only the design
  writes the SRAMs, so ``PARITY_ERRORS`` is only checked to stay zero.
* Counter saturation at 2^32 - 1 is not reached.
* ECO revision: the held miss's parity counting (interface specification,
  ECO revision: insert hold) is not exercised, for the same reason. ``HELD``
  is not compared while the model cannot place it: after a flag change in
  the middle of a ``CLEAR_COUNTERS`` write, and after the flag sets while a
  table clear waits (until the flag sets again). The ``hold`` run's own
  count of held misses was lowered from 8 to 6 once the model's flag
  followed the design's stash timing, one edge later than the model had
  first assumed (7 misses are held).
* The sign-off mutant draw of the ECO configuration has no mutant in the
  new logic, so seven faults were planted there by hand (run 22). On the
  bench of release 1.0 six were caught; the seventh, ``dec_skip`` stuck at
  0, forwards a held decision to the next packet of its bucket, which
  shows only when the same new prefix arrives in the very next packet
  while its level holds. The ``hold`` run now also sends such a pair and
  checks the second packet's score. On that bench all seven fail (run 24,
  the same edits, ``--only design,bench``), the seventh in
  ``hold_resets``. The monitor's pair check itself was not seen to fail
  alone, since the model's score comparison stops the run first.
* The ECO bench was seen to fail on the base RTL, as it must (``stash``:
  packet 73 scores 1 at every level against the model's 2; ``hold``:
  packet 51 scores 12 at level 0 against the model's 8).
* The bench never shifts, and the shift simulation never captures, so no
  run takes functional data into the chains and shifts it out. At RTL the
  random ``scan_in`` reaches no flop, so only the gate-level runs of the
  final netlists test it: the ECO revision's ``gatesim`` of run 24 (24 of
  24) is the first whole run with it; the base's and the partition's
  gate-level runs with it are those of runs 23 and 24.
* At ``SLOTS`` = 8 two scenarios still fail on their timing, while every
  run passes at 4 and 5. In ``ways`` the scrubbed moves into way 0 take
  about 20 epochs of 16 cycles to set up, so the scrub pointer passes the
  first home buckets before their blockers have decayed. In ``moves`` the
  counter read ahead of the scrub race leaves too little time before the
  epoch tick, so the race is not placed.
* The runs reach every line and branch of the RTL but one branch of the
  stale marking in ``pre_level_ctrl``, which frees a stale entry at once when
  its step is not running (99.8% of lines and 99.7% of branches at the top).
  An entry that holds a victim's key is a written move whose report has not
  come back, so its step is always still running.
* On the RTL with the stash-ageing repair (runs 29 and 30, whole sign-off
  runs of the base top) the top's draw is caught 27 of 30 and, in control
  logic, 15 of 20, and the partition's 26 of 30 and 17 of 20. Read in the
  mutated netlist (run 30), the top's control survivor 100 stops the
  ageing clear of level 0's stash entry 9 alone: the ``stash`` run's
  ageing rounds wait in whichever entry the stash gives first, so each
  entry's clear is not exercised on its own, and no case was written for
  the other entries yet. The young round of run 30, written for that
  survivor, does not catch it. The other survivors were not read again. On the repaired RTL of run 28 the top's draw at
  ``SLOTS`` = 5 was caught 27 of 30 and, in control logic, 15 of 20. Its
  survivors are the second lowest entry built without its two-ahead term
  (the controller reads it only when the lowest entry is the slot that the
  packet ahead wrote); one bit of a partition's epoch compare for the tick;
  one bit of an entry's way kept when it moves within the stash; and, in
  control logic, a step's age compared with the first write chance (a step
  is pending only from its choice edge), a side row's done flag taken with
  its busy flag inverted, the victim read left out of the scrub's free
  slot, the reset of the snapshot acknowledge synchronizer, and the seed
  condition of the ``EPOCH_LENGTH`` copy. Those new in run 28 (the epoch
  compare bit, the scrub's free slot, the copy's condition) were not yet
  read further, and no case was written for them.
* The partition's own draw at ``SLOTS`` = 5 is caught 26 of 30, as asked,
  and in control logic 16 of 20 (run 28). On the repaired RTL the first
  run caught 24: two survivors lay in a compare of slots 2 and 4 of the
  lowest-entry choice and in the scrub merge of slot 1 alone, and the
  cases ``victim_by_score_order`` (run with the weight-4 entry in slot 3
  and in slot 4) and ``hit_before_scrub_write`` (hitting slot 1) catch them
  now (run record 28). None of its four survivors was seen to change an
  output of the top:

  - the clock of lookup row 0's second metadata chunk held high. At
    ``SLOTS`` = 5 that chunk holds slot 4 alone, and a lookup write replaces
    the whole field; three hits on slot 4 through both rows do not catch it;
  - the second lowest entry of a result in which slot 4 is empty. The
    controller reads the second entry only when the lowest is the slot that
    the packet ahead wrote, and an empty slot left after that correction
    means an insert without a victim;
  - side row 0 left busy by a reset or a clear. Its report word comes during
    the clear, when every relocation register is already free;
  - bit 5 of the zero field that the scrub writes for an empty or fully
    decayed slot: the slot stays invalid, and no output reads an invalid
    slot's score, as far as the RTL was read.
* The equivalence proof of the placed partition (a CI step) needs the
  hints that synthesis writes. Of its two bad inputs, an OR2 before SRAM 0's
  enable turned AND is found as a difference at that pin, but the first
  AND2 of the netlist turned OR ends undecided after about ten minutes:
  the step fails on it, yet names no difference. The case is kept as it
  was, with its expected verdict widened to either failing exit.
