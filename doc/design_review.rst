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
