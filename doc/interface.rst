Lancetfish-PRE interface specification
======================================

This is what the parser, the policer and software see of Lancetfish-PRE,
given fully enough to write a testbench from. The reference model (model/)
and the top-level testbench (tb/) follow it. How the engine works inside is
in the specification.

Ports
-----

============== ===== ======= ======= ==================================================
Port           Dir   Width   Clock   Function
============== ===== ======= ======= ==================================================
clk            in    1               engine clock, 1.119 ns
rst_n          in    1       async   engine reset, active low
pkt_valid      in    1       clk     a packet is offered
pkt_ready      out   1       clk     the engine takes the packet at this edge
pkt_addr       in    128     clk     IPv6 source address, bit 127 first on the wire
pkt_len        in    16      clk     frame length in bytes
score_valid    out   1       clk     one pulse for each accepted packet
score_p64      out   16      clk     score of the /64 prefix
score_p56      out   16      clk     score of the /56 prefix
score_p48      out   16      clk     score of the /48 prefix
score_p32      out   16      clk     score of the /32 prefix
hclk           in    1               fabric clock, 2.0 ns, asynchronous to clk
hresetn        in    1       hclk    AHB reset, active low, released on an hclk edge
hsel           in    1       hclk    AHB-Lite slave select
haddr          in    12      hclk    byte address
htrans         in    2       hclk    transfer type
hwrite         in    1       hclk    write
hsize          in    3       hclk    transfer size
hwdata         in    32      hclk    write data
hready         in    1       hclk    previous transfer done
hrdata         out   32      hclk    read data
hreadyout      out   1       hclk    slave ready
hresp          out   1       hclk    0 OKAY, 1 ERROR
scan_en        in    1       both    scan shift enable; 0 in functional mode
test_mode      in    1       both    test mode; 0 in functional mode
scan_in        in    24      both    scan chain inputs
scan_out       out   24      both    scan chain outputs
============== ===== ======= ======= ==================================================

Parser link
-----------

A packet is accepted at a rising ``clk`` edge at which ``pkt_valid`` and
``pkt_ready`` are both high; ``pkt_addr`` and ``pkt_len`` are taken at that
edge. ``pkt_ready`` is high in at most one cycle of every three, and never
while the engine is in reset or clearing the table. Its rising does not
depend on ``pkt_valid``. In steady operation with ``ENABLE`` set,
``pkt_ready`` is high exactly every third cycle, so a parser that keeps
``pkt_valid`` high sends one packet every three cycles.

Policer link
------------

The link is valid-only. For a packet accepted at edge A, ``score_valid`` and
the four scores are high (and stable) in the cycle before edge A+10, so the
policer samples them at A+10. There is exactly one ``score_valid`` cycle for
every accepted packet, also when a flush follows, but not when ``rst_n``
falls before A+10: a reset of the engine drops the packets in flight. The
scores are zero whenever ``score_valid`` is low.

Scores
------

Each accepted packet gets a frame weight from its length: ``WEIGHT0`` for
lengths up to 127 bytes, ``WEIGHT1`` for 128 to 511, ``WEIGHT2`` for 512 to
1023 and ``WEIGHT3`` for 1024 and more. For each level, with the level's key
(the address cut to 64, 56, 48 or 32 bits and zero-filled), the score sent is:

* if the key is in the table: its decayed score plus the weight, saturating
  at 65535, which becomes its new score;
* otherwise: the weight, and the key is inserted with that score.

A score decays by one halving for each epoch since it was last written, and
reads zero after 16 epochs. Epoch ``n`` of a packet accepted at edge A is
``floor((A - E0) / EPOCH_LENGTH) mod 4096``, where E0 is the first
acceptance edge after the last table clear, the edge at which ``pkt_ready``
is first sampled high if ``ENABLE`` is set. The parser only sees E0 if
``ENABLE`` was set when the clear ended, so tests of decay set ``ENABLE``
before they flush.

"In the table" includes entries that are moving between the ways of a level
or waiting in the level's stash. A key is dropped from the table only when
the table is full around it:

* a victim that moves to its sibling bucket and finds no empty slot there
  replaces the lowest entry only if its own decayed score is strictly
  higher; the loser of that comparison is dropped;
* an entry that cannot be written in four attempts, or finds the stash full,
  is dropped;
* a flush clears the whole table.

The exact choice of victims and the timing of moves are given in the
specification (Decision, Relocation), and the reference model follows them
cycle by cycle, so the scores of every packet are exactly predictable from
the accepted packets, their acceptance edges, the configuration, and E0.

Requests that meet
------------------

================================================= =========================================================
Case                                              Outcome
================================================= =========================================================
Two packets of one prefix, consecutive (3 cycles  The second sees the first's update: its score is the
apart) or one apart (6 cycles)                    first's new score, decayed to its own epoch, plus its
                                                  weight. A flood of one prefix adds every weight, new or
                                                  established.
Two new prefixes in one bucket, consecutive or    Both are inserted, in different slots; the second never
one apart                                         takes the slot that the first just filled.
A packet of a prefix that was just evicted        The prefix is found in its relocation register or the
                                                  stash; its score continues, and it is reinserted into
                                                  its bucket by the normal rule.
A relocation and a lookup on one bucket           The relocation write waits until no lookup has the
                                                  bucket read and unwritten; a write landing in between
                                                  is impossible. If the lookup changed the slot that the
                                                  relocation chose, the relocation is abandoned and
                                                  retried from the stash.
A stash hit on an entry whose move is running     The move is cancelled and the entry is reinserted by the
                                                  packet's own write, with its full score.
Flush during traffic                              Packets accepted before ``pkt_ready`` falls get scores
                                                  from the old table. After the clear every prefix misses.
Seed write during traffic                         As a flush: the seed applies to every packet accepted
                                                  after the clear, and to none before.
Weight or epoch-length write during traffic       It applies to every packet accepted after the AHB write
                                                  completes, and to none accepted before its address
                                                  phase; in between either value may apply. A new epoch
                                                  length takes effect at the next epoch boundary, so
                                                  tests that depend on it flush after writing it.
AHB counter or status read while rst_n holds the  ERROR response; the read does not wait.
engine in reset
Back-to-back configuration writes                 Each completes only after the ``clk`` side has taken it,
                                                  so they apply in order and none is lost.
AHB write in the first cycle after hresetn rises  Accepted and completed normally.
Parser offer in the first cycle after a reset     Not taken: ``pkt_ready`` stays low until the clear that
                                                  follows the reset has finished.
================================================= =========================================================

AHB-Lite slave
--------------

The slave follows AHB-Lite. A transfer is taken in its address phase when
``hsel``, ``htrans[1]`` and ``hready`` are high. Reads return a whole word
whatever ``hsize`` says. ``haddr[1:0]`` are not decoded, so a byte or
halfword read returns the whole word that holds it. A write must be a word
(``hsize`` = 2) to a writable register.

An ERROR response takes two cycles (``hresp`` high with ``hreadyout`` low,
then with ``hreadyout`` high) and is given for:

* an address that is not in the map;
* a write to a read-only register, or a write that is not a word;
* a counter, ``STATUS`` or ``EPOCH`` read while the engine is held in reset
  by ``rst_n``, or when the engine enters reset while the read waits.

Configuration writes complete with wait states after the ``clk`` side takes
the word (about three ``clk`` and three ``hclk`` cycles). A seed write
completes only after the packets in flight have finished. Reads of
configuration registers complete without wait states, from the ``hclk``
copy. Counter, ``STATUS`` and ``EPOCH`` reads complete with wait states
through a snapshot. During ``hresetn`` the slave drives ``hreadyout`` high
and ``hresp`` low.

Register map
~~~~~~~~~~~~

============ ========================= ====== ============ ====================================================
Address      Name                      Access Reset        Contents
============ ========================= ====== ============ ====================================================
0x000        CTRL                      RW     0            bit 0 ENABLE: accept packets. Bit 1 FLUSH: write 1
                                                           to clear the table (reads 0). Bit 2 CLEAR_COUNTERS:
                                                           write 1 to zero every counter (reads 0).
0x004        STATUS                    RO                  bit 0 RUNNING (accepting), bit 1 CLEARING, bits 7:4
                                                           HELD of levels 0 to 3 in the ECO revision (zero in
                                                           the base), bits 18:16, 21:19, 24:22, 27:25 stash
                                                           entries of levels 0 to 3.
0x008        EPOCH_LENGTH              RW     1,000,000    epoch length in clk cycles; below 16 acts as 16
0x00C        EPOCH                     RO                  bits 11:0 current epoch number
0x010 + 4w   WEIGHT0 to WEIGHT3        RW     1, 4, 8, 16  bits 15:0 frame weight of length class w
0x040 + 4i   SEED0 to SEED15           RW     0            seed words; level l, way w uses
                                                           {SEED(4l+2w+1), SEED(4l+2w)} as its 64-bit seed.
                                                           A write also clears the table.
0x100        PACKETS                   RO     0            accepted packets
0x180 + 32l  HITS (level l)            RO     0            bucket hits
0x184 + 32l  STASH_HITS                RO     0            hits in a relocation register or the stash
0x188 + 32l  INSERTS                   RO     0            new keys inserted
0x18C + 32l  VICTIMS                   RO     0            entries evicted to make room
0x190 + 32l  RELOCATIONS               RO     0            moves written (into an empty slot or over a
                                                           lower entry)
0x194 + 32l  ABANDONED                 RO     0            moves or retries abandoned
0x198 + 32l  DROPS                     RO     0            entries dropped from the table
0x19C + 32l  PARITY_ERRORS             RO     0            lookup reads that found a parity error, per way
============ ========================= ====== ============ ====================================================

Counters are 32 bits, saturate, and are cleared by ``rst_n`` and by
``CLEAR_COUNTERS``. ``hresetn`` keeps them. ``INSERTS`` counts new keys only,
not the reinsert of an entry found in a relocation register or the stash.
``DROPS`` counts a victim that did not outscore, an entry replaced by a
victim, an entry that found the stash full, and an entry that failed its
fourth attempt. ``ABANDONED`` counts every abandoned report of an entry that
is not being cancelled. A move is counted by its report's outcome, also for
an entry that is being cancelled or whose key was evicted again while its
move was reported: *written* counts in ``RELOCATIONS``, *replaced* in
``RELOCATIONS`` and ``DROPS``. Any other report for an entry that is being
cancelled counts nothing.

Bits that a register does not list read 0, and writes to them are ignored.
``EPOCH_LENGTH`` holds 32 bits and reads back as written, also below 16.

Resets
------

``rst_n`` is asynchronous. ``rst_n`` must stay low for at least eight
``clk`` cycles (9 ns), and a shorter pulse is not allowed. While it is low
and for the clear that follows, ``pkt_ready`` and ``score_valid`` are low;
both are gated by ``rst_n`` itself, so they fall in the same cycle. The
scores themselves may show stale values, while ``score_valid`` is low, for
up to four edges after ``rst_n`` falls, and at power-up until four edges
after ``rst_n`` is first low. The configuration is kept. After the clear the
engine accepts packets again if ``ENABLE`` is set.

``hresetn`` is synchronous to ``hclk``. While it is low the slave answers
nothing and holds ``hreadyout`` high. It returns every register to its
reset value, which clears ``ENABLE``, stops acceptance (``pkt_ready`` falls
within a few ``clk`` cycles) and clears the table. Packets already accepted
finish and send their scores: packets accepted before ``pkt_ready`` falls
are hashed and weighted with the configuration under which they were
accepted. A configuration write that ``hresetn`` cuts short may apply to
packets accepted before ``pkt_ready`` falls, or to none. The first transfer
after ``hresetn`` rises is served.

ECO revision: insert hold
-------------------------

The ECO revision keeps a flood of new prefixes from churning established
ones. Once a level's stash is full, that level stops inserting new prefixes
and only updates the keys it already holds, until its stash has drained to
one entry. Everything in this section applies to the ECO revision only. The
base revision behaves as if the hold flag were always clear, and reads zero
in ``STATUS`` bits 7:4.

Each level has a hold flag. At every ``clk`` edge the flag is set if the
level's stash holds four entries, cleared if it holds one entry or none, and
otherwise kept. The count is the one standing before that edge (the
``STATUS`` stash field), so a stash that fills at edge t sets the flag at
edge t+1. ``rst_n`` clears the flag. Every table clear (after either reset, a
flush or a seed write) empties the stash, so the flag clears at the edge
after the clear takes the stash. Relocation registers do not count.

A packet decided at edge A+7 uses its level's flag as it stands before A+7.
While the flag is set, the level classifies the packet as in the base
revision, except for a miss:

============================= ===============================================================
Case at A+7, flag set         Outcome
============================= ===============================================================
Bucket hit                    As in the base: the slot is updated with the decayed score plus
                              the weight, which is the score sent. ``HITS`` counts it.
Stash hit (relocation         As in the base: the entry is reinserted with its decayed score
register or stash entry)      plus the weight, a running move is cancelled, and a victim may
                              be evicted for the reinsert. ``STASH_HITS`` counts it.
Miss (held miss)              The score sent is the frame weight. Nothing is written to the
                              table and no victim is evicted. ``HITS``, ``STASH_HITS``,
                              ``INSERTS`` and ``VICTIMS`` do not count it, while
                              ``PARITY_ERRORS`` counts its lookup reads as in the base. The
                              frame's relocation command, if any, is a stash retry. The next
                              packet of the same prefix misses again, and gets its own
                              weight.
============================= ===============================================================

A held miss writes nothing, so the packets that follow it are not corrected
for it: a later packet of the same key in the same bucket is a miss, and a
new prefix may take the slot that the held miss would have taken.

Relocation carries on as in the base while the flag is set. Moves and
retries run, reports free registers, and an abandoned move enters the stash
if there is room or is dropped. With no new victims, every frame offers a
retry of the lowest idle stash entry, so the stash drains through written,
dropped and abandoned retries (four attempts at most for each entry) and
through stash hits.

The ``HELD`` bit of level l (``STATUS`` bit 4+l) records that the level has
held. At every ``clk`` edge it is set if the level's flag stands set before
that edge, and it is cleared by a ``CLEAR_COUNTERS`` write only if the flag
is clear at the edge at which the clear applies. Otherwise it keeps its
value. The bit is read through the ``STATUS`` snapshot, so a read returns the
bit as it stood at the ``clk`` edge that took the snapshot.

================================================= =========================================================
Case                                              Outcome
================================================= =========================================================
A bucket hit at the edge at which the flag is set The decision used the flag from before that edge, so the
                                                  packet is decided as in the base whatever it is.
A miss decided at the edge after the stash        Not held, since the flag sets at that same edge. The
becomes full                                      stash takes entries only at phase-0 edges and decisions
                                                  fall on phase-1 edges, so the first held decision comes
                                                  three edges later. The miss is inserted and may evict a
                                                  victim, which is dropped if its move is abandoned while
                                                  the stash is full.
Flag set and ``CLEAR_COUNTERS`` at one edge       ``HELD`` stays set (setting wins); it is cleared by the
                                                  first ``CLEAR_COUNTERS`` that applies while the flag
                                                  is clear.
Flush or seed write while the level holds         The clear empties the stash, which clears the flag; packets
                                                  accepted before ``pkt_ready`` fell are decided with the
                                                  flag as it stood at their A+7. ``HELD`` is kept.
``rst_n`` alone                                   Clears the flag and ``HELD``. A ``STATUS`` read is
                                                  answered with ERROR while the engine is held in reset,
                                                  which lasts a few ``clk`` cycles after ``rst_n`` rises
                                                  (its synchronizer), so a read in the first cycle after
                                                  it may end in ERROR; the first read that completes
                                                  returns ``HELD`` = 0.
``hresetn`` alone                                 The table clear that follows clears the flag. ``HELD``
                                                  is kept, like the counters, and the first ``STATUS``
                                                  read after ``hresetn`` rises returns it.
================================================= =========================================================

Test ports
----------

``scan_en`` and ``test_mode`` are 0 in functional mode. In mode ``shift``
``scan_en`` is 1 and both clocks run at 10 ns; each ``scan_in`` bit feeds one
chain whose last flop drives the matching ``scan_out`` bit. Chains never mix
clock domains. The RTL drives ``scan_out`` low; the chains are stitched after
placement.
