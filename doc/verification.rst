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

Runs
----

Each run is selected with ``+test=NAME`` and has a watchdog that ends it with
``BENCH FAIL``. All runs together take well under the 40 seconds that the
sign-off command allows.

============ ===================================================================
Run          What it exercises
============ ===================================================================
workload     6,000 packets at full rate from 640 prefixes with skewed reuse and
             mixed lengths; prints ``FIGURE mpps`` and
             ``FIGURE score_latency_cycles``, and gives the activity for power
floods       one prefix flooded new and then established; new prefixes back to
             back into one bucket and one bucket pair; hits in relocation
             registers and their cancels
miss         new keys into one bucket pair with a victim every frame, all aimed
             at one partition; a second part with keys whose way-1 lookup and
             relocation hashes differ if either is wrong
stash        a flood keeps one bucket in flight, so moves are abandoned, the
             stash overflows and entries run out of attempts; hits on stashed
             keys; the stash drains to zero in ``STATUS``
moves        a relocation whose chosen slot a later insert takes is abandoned and
             retried; a flooding prefix is evicted and hit every frame through
             cancel, abandon and stash, and keeps its whole score
ways         victims from way 1 moved into way 0 every frame, overlapping so
             that all three side rows are busy, first over weaker entries and
             then into slots that the scrub emptied; a victim needed right after
             the packet ahead filled the same bucket, in each way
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

RTL assertions check that a key never hits in both ways of a level, that no
SRAM gets two accesses in one cycle, that a side row is free whenever a read
needs one, that a victim's relocation command leaves the hub at A+9, and that
no relocation register is needed while all six are busy.

Known gaps
----------

* Parity errors cannot be produced from the ports, since only the design
  writes the SRAMs, so ``PARITY_ERRORS`` is only checked to stay zero.
* Counter saturation at 2^32 - 1 is not reached.
* The scan ports are not exercised by this bench; the scan chains are
  checked by a shift simulation of the netlists.
* No run yet evicts a key again in the few cycles between its relocation
  write and the report of it, so the stale marking of the old register is
  exercised by no directed test. Its four lines (``pre_level_ctrl``, the
  marking in the victim phase) are the only ones that the runs leave
  unreached: 99.5% of lines and 99.2% of branches at the top.
* Surviving mutants at the top, each with the reason it changes no output
  or is not yet targeted: an empty slot's field (always zero except after a
  parity error, which the ports cannot produce); a step's age compared with
  the first-choice age (a step is pending only at its choice edge); a side
  row's done flag (it only feeds an assertion); the relocation epoch of a
  victim decided in an epoch's last frame (the decayed score comes out the
  same except in a strict comparison that a 150-victim trial did not reach);
  a clock gate's test pin; three stash entries of one level bound for
  different ways; a scrub racing a waiting move in side row 2; and a
  counter read right after an ``rst_n`` pulse of a few ns, whose result the
  specification leaves open.
* Surviving mutants in the partition's own draw are of the same kinds, plus
  an extra report word on the partition's result port during a clear, which
  the top's ports never show, and several that need an empty slot 2 while
  the lowest entry is used or a move through side row 2 into key SRAM 1.
