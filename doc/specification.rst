Lancetfish-PRE specification
============================

Lancetfish-PRE keeps a reputation score for every IPv6 source prefix seen on
one 200GbE port. Each accepted packet looks up its /64, /56, /48 and /32
prefixes in four levels of a two-way cuckoo table, adds the packet's frame
weight to the score it finds, and sends the four scores to the policer ten
cycles later. Scores halve once per elapsed epoch, so a prefix that stops
sending fades out of the table. The block is built in ASAP7 at 893.7 MHz as a
top level (``lancetfish_pre``) holding eight copies of one hardened bank
partition (``pre_bank``).

The ports, the register map and every outcome that the ports can see are in
the interface specification. This document describes how the engine works,
how it is clocked and reset, and how it is laid out. Where the two disagree,
the interface specification wins.

Levels and names
----------------

========== ==================== ======================================== ==========================
Level      Module               Instances                                Routing
========== ==================== ======================================== ==========================
top        ``lancetfish_pre``   1                                        M1 to M7, supplies M8, M9
partition  ``pre_bank``         ``u_bank_l0_w0`` .. ``u_bank_l3_w1``     M1 to M5
========== ==================== ======================================== ==========================

Level ``l0`` is the /64 prefix, ``l1`` the /56, ``l2`` the /48 and ``l3`` the
/32. Ways ``w0`` and ``w1`` are the two cuckoo ways of a level, and each way
is one partition.

Table organization
------------------

Each partition holds 256 buckets of ``SLOTS`` slots. ``SLOTS`` is a constant
of the package ``pre_pkg``, and any value from 4 to 8 is accepted. A slot holds a
64-bit key and a 32-bit metadata field:

========= ======= =====================================================
Bits      Field   Meaning
========= ======= =====================================================
15:0      score   score as of the stamp epoch, saturating at 65535
27:16     stamp   epoch number at which the score was last written
28        valid   the slot holds an entry
29        parity  even parity over key, score, stamp and valid
31:30     \-      written as zero
========= ======= =====================================================

Keys live in ``ceil(SLOTS/2)`` key SRAMs (two 64-bit keys per 128-bit row)
and the metadata in ``ceil(SLOTS/4)`` metadata SRAMs (four fields per row).
Slot ``s`` has its key in key SRAM ``s/2`` at bits ``64*(s%2)`` upward and
its field in metadata SRAM ``s/4`` at bits ``32*(s%4)`` upward. Every SRAM of
a partition is addressed by the bucket number. The SRAMs have no write mask,
so every write is a whole 128-bit row. Where ``SLOTS`` does not fill the last
key or metadata SRAM, the rest of its row holds no slot. Those bits are
always written as zero, and their read data is not used.

``SLOTS`` is 5, so a partition has three key SRAMs and two metadata SRAMs,
40 SRAMs in all. The upper half of key SRAM 2 and three of the four fields
of metadata SRAM 1 are unused.

The key of a level is the packet's source address cut to the level's prefix
length and zero-filled to 64 bits: ``addr[127:64]`` for ``l0``,
``{addr[127:72], 8'h0}`` for ``l1``, ``{addr[127:80], 16'h0}`` for ``l2`` and
``{addr[127:96], 32'h0}`` for ``l3``.

A slot is empty when its valid bit is clear, or when it is valid and its
parity fails (a parity error, counted). An empty slot never matches a key.

Decay
~~~~~

The decayed score of a valid slot at epoch ``e`` is ``score >> age``, where
``age = (e - stamp) mod 4096``, and zero when ``age`` is 16 or more. Every
decay in the design (slots, stash, relocation registers, the controller's
correction) uses this one function. A write always stores the decayed score
plus any weight, stamped with the current epoch, so the stored pair stays
equivalent.

Hash
~~~~

A bucket index is ``H(key XOR seed)``. The 64-bit value is cut into sixteen
nibbles, each nibble passes through the S-box below, and the 64 result bits
``y`` are folded to 8 bits. Way 0 takes the XOR of the eight bytes of ``y``.
Way 1 rotates byte ``k`` left by ``k`` bits before the XOR, and XORs byte 7
shifted right by one bit into the result as well. Rotations alone keep a
byte's parity, so without that last term the two indices of every key would
have equal parity and half of the 65,536 bucket pairs could never occur. Each level and way
has its own 64-bit seed (interface specification, registers ``SEED``).

===== = = = = = = = = = = = = = = = =
in    0 1 2 3 4 5 6 7 8 9 A B C D E F
out   C 5 6 B 9 0 A D 3 E F 8 4 7 1 2
===== = = = = = = = = = = = = = = = =

The S-box layer is what lets a new seed separate keys that collide under the
old one. With a purely linear fold the seed would only add a constant to the
index, and colliding keys would collide under every seed.

Frame and slots
---------------

The engine runs a three-cycle frame from a free-running phase counter. Edges
are numbered so that every edge at which a packet can be accepted is a
multiple of three. Each partition's SRAMs get one access per edge, and the
edge's number modulo three says what kind:

====== ============== ======================================================
Edge   Access slot    Used by
====== ============== ======================================================
3k     L (lookup)     the read of the packet accepted at edge 3k-3
3k+1   W (write)      the write of the packet accepted at edge 3k-9, else the
                      scrub's read or write, else a waiting relocation write
3k+2   R (relocation) a victim read, else the scrub's read or write, else a
                      waiting relocation write, else a stash retry read
====== ============== ======================================================

``pkt_ready`` is high only in the cycle before an edge ``3k``, so the engine
takes at most one packet every three cycles: 297.9 Mpps at 1.119 ns, against
the 297.6 Mpps of minimum-size frames at 200 Gb/s.

Lookup pipeline
---------------

Edges count from the edge ``A`` that accepts the packet.

===== ================================================================= ==========
Edge  What is registered                                                Where
===== ================================================================= ==========
A     address and length                                                hub
A+1   four keys, eight bucket indices, frame weight, epoch; the lookup  hub
      command words
A+2   lookup command at all eight partitions                            partition
A+3   SRAM read (L slot)                                                partition
A+4   bucket row kept, merged with the write of edge A+4; slot match,   partition
      parity and decayed scores
A+5   lookup result: hit, hit slot and score, empty mask, two lowest    partition
      entries with keys
A+6   both ways' results at the level controller                        hub
A+7   decision: hit, stash hit or miss; new score; write; victim        hub
A+8   write command words; four scores in the merge register; victim's  hub
      sibling bucket hashed
A+9   write command at the partitions; ``score_valid`` and scores on    both
      the ports; relocation command words
A+10  SRAM write (W slot); relocation command at the sibling            partition
      partition; the policer samples the scores
A+11  relocation read (R slot), eight cycles after the victim's read     partition
===== ================================================================= ==========

The score therefore reaches the policer ten cycles after acceptance, the
most that the requirements allow.

Consistency of lookups
~~~~~~~~~~~~~~~~~~~~~~

The table behaves as if each packet were looked up and updated whole, in
acceptance order. A lookup's read at A+3 is older than the writes of the two
packets ahead of it (A-6 writes at A+4, A-3 at A+7), and three mechanisms
close the gap.

* Every partition keeps the row of each lookup that it has read and not yet
  written (two kept rows, alternating by frame). Every SRAM write is also
  applied to every kept row of the same bucket, and to a row being captured
  at the write's edge. A kept row therefore always equals the SRAM row, and
  the lookup's own write at A+10 writes the kept row with its one slot
  changed.
* The write of the packet two ahead lands at A+4, the edge at which the row
  is captured. The capture takes the written SRAM row in place of the read
  data, so the compare already sees it.
* The packet directly ahead decided at A+4, too late for the partition. The
  level controller keeps its previous decision (way, bucket, slot, key, new
  score, stamp) and corrects the results of the same way and bucket:

  - a packet with the previous key hits that slot, starting from the
    previous new score (decayed to this packet's epoch), whether the previous
    write was an insert or a hit;
  - a bucket hit on that slot with any other key is ignored, because the key
    was replaced (it is then found in a relocation register);
  - that slot is never empty, and is a victim only with its new score. The
    lowest entry after correction is the lower of the previous slot and the
    lowest of the other slots, which is the reported lowest entry, or the
    second lowest when the lowest is the previous slot.

A relocation write never lands on a bucket that a lookup has read and not
yet written (see below), so lookups need no correction for it. A scrub write
may land there: it only restamps slots, which leaves every decayed score as
it was, or empties slots whose decayed score is already zero. The kept rows
take it like any other write, and a lookup row captured at the scrub write's
edge takes the scrub's metadata in place of the read data, so the lookup's
own write carries the scrub's fields. The lookup is decided from its read
data, as if it came before the scrub: a slot that the scrub empties after
the read still counts for it as a valid entry of score zero, which it may
hit (adding its weight to zero) or take as its victim.

Decision
~~~~~~~~

At A+7 the controller of each level classifies the packet, in this order:

1. **Bucket hit** (after correction) in way 0 or way 1. The new score is the
   decayed score plus the weight, saturating, stamped with the packet's
   epoch, and is written to that slot (metadata only). A key in both ways
   cannot happen; if it did, way 0 would be taken and an assertion fires.
2. **Stash hit**: the key matches a relocation register or a stash entry
   that is not being cancelled. The entry's decayed score plus the weight is
   the new score. The entry is inserted into its bucket by the insert rule
   below (a reinsert), and leaves the register or stash. If its relocation
   is running in a partition, the controller cancels it (below).
3. **Miss**: the key is inserted with the frame weight as its score.

Insert rule: the lowest empty slot of way 0, else the lowest empty slot of
way 1, else the victim slot of the way whose lowest entry (after correction)
has the lower decayed score, way 0 on a tie. A victim goes to a free
relocation register with its decayed score, stamped with the packet's epoch,
to be moved to its bucket in the other way.
Equal decayed scores are ordered by slot, lowest first, both for a bucket's
victim and for a relocation's choice.

The score sent to the policer is the new score in all three cases.

Relocation
----------

A victim moves once, to its bucket in the sibling way. The controller hashes
its key for that way at A+8 and sends the relocation command, which the
sibling partition captures at A+10 and reads at A+11 in the R slot. Victim
reads take the R slot first, so they never wait. From its read at edge r the
partition works alone:

===== ==================================================================
Edge  Step
===== ==================================================================
r     SRAM read of the target bucket (R slot)
r+1   row kept; decayed scores
r+2   choice: the lowest empty slot, else the lowest decayed entry
r+3   first write chance (R slot)
r+5   second write chance (W slot)
r+6   third write chance (R slot)
r+8   last write chance (W slot)
r+10  report on the result bus
===== ==================================================================

If the choice is an empty slot, the victim is written there. If it is an
entry and the victim's decayed score is strictly higher, the victim is
written over it and that entry is dropped. Otherwise the victim itself is
dropped, and nothing is written. The victim is written with its decayed score
and the command's epoch as stamp.

At each write chance, in order, the partition:

* ends the step as *cancelled* if a cancel for it has arrived;
* ends it as *abandoned* if any write since the read changed the chosen slot
  (the kept side row tracks changed slots);
* otherwise waits for the next chance if the slot is taken by a lookup
  write, a victim read, the scrub or an older waiting write, or if a lookup has read the
  target bucket at an edge ``l`` with ``l < t <= l+7`` (it is in flight);
* otherwise writes at that edge.

A step still unwritten after its last chance is abandoned. The grant uses
only registered state and is decided in the cycle before the write edge. A
step that is blocked at an edge (bucket in flight) does not hold that edge,
so a younger step or a retry read may use it. A cancel counts from the edge
at which it is captured, and a step that has already ended (written, dropped
or abandoned) ignores it.
Each relocation read holds a side row from r+1 until its report at r+10,
and these reads come at most once a frame, so three side rows always
suffice; the scrub has a row of its own.

Every relocation command gets exactly one report, at r+10: *written* (into
an empty slot), *replaced* (an entry was dropped), *dropped* (the victim did
not outscore), *abandoned*, *refused* (a retry that found no R slot) or
*cancelled*. The hub applies a report at r+12, so the first decision that
sees it is the one registered at r+14.

Relocation registers and stash
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keys are matched against the relocation registers first and then the stash
entries. An entry that enters the stash has used one attempt, so it gets
three retries before it is dropped.

A move that has been written is still held in its register until its report
arrives, up to nine cycles later. If a packet evicts the moved key again in
that window, the key would sit in two registers at once. So when a victim
takes its register (edge A+8), any other entry that holds the victim's key is
marked stale, like a cancelled one: it is no longer matched, and its report
frees it. Such an entry can only be a written move, since the key was just
found in a bucket, and its report counts that move like any other:
*written* adds one to ``RELOCATIONS``, *replaced* one to ``RELOCATIONS``
and one to ``DROPS``.

Each level has six relocation registers (ids 0 to 5) and a four-entry stash
(ids 8 to 11). A register holds a victim from its decision until its report,
which is 16 cycles. Victims come at most once a frame, so six registers are
always enough. A report frees its entry at r+12; an *abandoned* report
moves a register's entry to the lowest free stash entry with one attempt,
or drops it (counted) when the stash is full. The entry enters the stash at
r+13, the next phase-0 edge.

In every frame the controller sends at most one relocation command per
level: this frame's victim if there is one, else a retry of the lowest idle
stash entry. A retry reads the target bucket again as a new step, in an R
slot that no victim read, scrub access or waiting write needs; otherwise it
is *refused* and the entry stays in the stash unchanged. A waiting write
also refuses the retry at the R edge after a scrub read at a W edge,
although that edge grants it no write. A retry that is abandoned counts
one more attempt, and an entry that fails its fourth attempt is dropped and
counted. A bucket that a flood keeps busy therefore cannot hold the stash
full.

A stash entry keeps the score and stamp that its entry got at the decision,
and its age is taken modulo 4,096 epochs like any other (Decay). A level
that has a victim in every frame sends no retry, so an entry can wait in the
stash for as long as such traffic lasts. To keep its score from aliasing,
the controller compares each stash entry's stamp with the epoch of its
decisions at every edge and clears the entry's score once the age is 16
epochs or more; an entry written at the same edge keeps its new score. That
epoch rises one at a time and keeps each value for at least 15 cycles, so a
score is cleared within a cycle of its age reaching 16, some 4,080 epochs
before the age could wrap. A cleared score decays to zero at any age, so a
stash hit then scores the weight alone and a retry carries a zero score. A
relocation register holds its entry for 16 cycles at most, and a clear
empties the registers and the stash, so no other entry of the controller
waits long enough to alias; bucket slots are rewritten by the scrub (Scrub).

"Stash full" means four entries in the stash. Running steps live in the
relocation registers and do not count.

Cancel
~~~~~~

A stash hit on an entry whose step is running (a relocation register, or a
stash entry with a retry out) marks it as cancelling and sends a cancel with
its id beside the write command (captured at A+9). The step cannot have been
written after the packet's read at A+3, because the packet has the target
bucket in flight from A+3 to A+10, so the cancel always arrives in time. The
cancelling entry is no longer matched, and it is freed by its report, whatever
that report says. The report counts no drop of the victim and no abandoned
move. It is never *written* or *replaced*, since the cancel arrives in time.

Scrub
-----

The 12-bit stamp would alias after 4,096 epochs, so each partition rewrites
the metadata of one bucket at every epoch tick, in turn from bucket 0 after
a clear. A partition takes the tick at the L edge ``t`` whose lookup command
first carries the new epoch. The scrub then:

1. reads the bucket in the first W or R slot after ``t`` that no lookup
   write and no victim read takes, ahead of any waiting relocation write or
   stash retry (edge ``r``). A read at a W edge is captured at the R edge
   after it, at which no relocation write is granted;
2. keeps the bucket's metadata fields in a scrub row of its own, which takes
   them as read at r+1;
3. at r+2, writes every valid slot whose decayed score is zero as zero, and
   restamps every other valid slot with its decayed score and the scrub's
   epoch (that of the last lookup command before its read). A slot with a
   parity error is written as zero rather than restamped, so that fresh
   parity never covers a corrupt field;
4. from r+2 on, replaces in the row the field of every slot that an SRAM
   write to the bucket changes, so that the row always holds the bucket's
   metadata with the scrub's fields for the slots that nothing else wrote;
5. writes both metadata SRAMs from the row in the first W or R slot from
   r+3 and t+5 on that no lookup write and no victim read takes, again
   ahead of waiting relocation writes and retries, and moves on to the next
   bucket. A relocation step reads with the epoch of its packet, and the
   last step of the old epoch reads at t+5 at the latest. Written earlier,
   the new stamps would be 4,095 epochs old to that step, and their scores
   zero.

The scrub waits for no lookup in flight and is never abandoned (see
Consistency of lookups). For the changed-slot masks of relocation steps, a
scrub write changes only the slots whose field it actually alters.

A partition's W and R slots of one frame, at edges 3k+1 and 3k+2, serve the
same packet: its lookup write lands in one way and its victim moves to the
other, so in each partition at least one of the two is free of both. The
scrub's read therefore comes at t+1 or t+2 and its write at t+8 at the
latest, before the next tick (15 cycles at least). The one exception is a
clear: the epoch returns to zero when acceptance stops, and that tick may
follow the last one within a few edges, so its scrub waits for the first
one's, and the clear then drops both. Whatever the traffic, every bucket of every partition is rewritten
once every 256 epochs, so a valid slot is restamped or emptied at most 256
epochs after it was last written, well before its stamp could alias. A
clear starts the scrub again at bucket 0.

Clear and flush
---------------

After ``rst_n``, after ``hresetn``, on a ``FLUSH`` request and on any seed
write, the engine clears the table:

1. acceptance stops (``pkt_ready`` falls), the epoch number returns to zero
   and the controllers send no more relocation commands;
2. the packets in flight finish and send their scores (12 cycles);
3. every partition drops its side rows, waiting steps and scrub, every
   controller empties its registers, stash and previous decision, and each
   partition writes every metadata row to zero, one row a cycle (256
   cycles);
4. the epoch's cycle counter starts at the next acceptance edge, with the
   epoch at zero, and ``pkt_ready`` rises there if ``ENABLE`` is set.

After ``hresetn``, acceptance and relocation commands stay stopped while
``hresetn`` is low, and the 12 cycles of step 2 count from its synchronized
release. Relocation counts of steps that are still running when a clear
begins are free.

A seed write is captured in the ``clk`` domain only after step 2, so every
packet accepted before it is hashed with the old seed, and every packet
accepted after the clear with the new one.

Epochs
------

The epoch of a packet accepted at edge A is ``floor((A - E0) / L) mod 4096``,
where ``E0`` is the first acceptance edge after the last clear ended, whether
or not ``ENABLE`` is set, and ``L`` the epoch length (``EPOCH_LENGTH``, at
least 16). A new length written while the engine runs takes effect at the
next epoch boundary. Commands carry the
epoch of their frame, so a relocation uses the epoch of the frame whose
decision sent it, and a scrub the epoch of the last lookup command before
its read.

Clocks, modes and resets
------------------------

============ ======= ================ ================ ===================
Clock        Port    Period           Uncertainty      Domain
                                      (hold / setup)
============ ======= ================ ================ ===================
``clk``      clk     1.119 ns         8 / 34 ps        engine, partitions
``hclk``     hclk    2.000 ns         8 / 60 ps        AHB-Lite slave
shift        both    10.0 ns          8 / 34 ps        every scan chain
============ ======= ================ ================ ===================

The functional clocks are asynchronous. Modes are ``func`` and ``shift``.
Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV on
cells and nets and 10% on the SRAMs, whose Liberty is typical only. Figures
that depend on the SRAM model are estimates.

``rst_n`` is asynchronous to everything and passes a two-flop synchronizer
in the ``clk`` domain. Its synchronized copy is registered once more in a
copy for each unit of the hub and each partition (placed beside its loads, as
one register could not drive the whole strip within a cycle), and once more
inside each partition, so the whole engine leaves reset within one cycle and
starts a clear. Every register resets synchronously, because
ASAP7 has no scan flop with an asynchronous reset.

``hresetn`` is released on an ``hclk`` edge by the fabric, so the slave
takes it as a synchronous input on the AHB budget, without a synchronizer,
and accepts a transfer in the first cycle after it. ``hresetn`` passes a
two-flop synchronizer into ``clk``. The synchronized ``hresetn`` stops
acceptance at once and starts a clear, because the reset seeds would
otherwise hash a table built with the old ones. The ``clk``-side copy of the
configuration belongs to the AHB reset domain and is kept through ``rst_n``.
It is reset by the synchronized ``hresetn`` delayed by eight more ``clk``
edges, so that a packet accepted at the edge at which acceptance stops is
still hashed and weighted at A+1, and hashes its victim's sibling bucket at
A+8, with the configuration under which it was accepted. A configuration
write is not taken while that delayed reset is under way; it waits in its
handshake and is taken after it.

What each reset does alone:

* ``rst_n`` alone: ``pkt_ready`` and ``score_valid`` are gated by the raw
  ``rst_n`` at the ports, so both fall at once; the engine's registers follow
  within four edges through the synchronizer. Every engine register, counter
  and partition returns to reset, the scores of packets in flight are lost,
  and a clear runs. The configuration is kept, so the engine restarts with
  the settings that software sees. AHB reads of counters and status end with
  ERROR while the engine is in reset; configuration accesses complete.
* ``hresetn`` alone: every AHB register returns to its reset value,
  acceptance stops two ``clk`` cycles later (``pkt_ready`` falls), the
  ``clk``-side copy follows eight ``clk`` edges after that, and a clear runs.
  Packets in flight finish normally, with the configuration under which they
  were accepted. Counters are kept.

Both ends of the snapshot handshake are reset by either reset, so neither
end can wait for a toggle that the other end has forgotten. The
configuration handshake belongs to the AHB reset domain, so both its ends
are reset by ``hresetn`` alone (the ``clk`` end through its synchronizer,
without the copy's delay); ``rst_n`` leaves it running, which is what lets configuration writes
complete while the engine is in reset.

Crossings
~~~~~~~~~

A configuration write holds the word in an ``hclk`` register and toggles a
request, which passes a two-flop synchronizer into ``clk``. The ``clk`` side
captures the held word, which is stable while the request is open (scheme
``qualified``), and toggles an acknowledge back through another two-flop
synchronizer. The AHB write completes only then, with wait states, so the
held word never changes under a capture. Counter and status reads send a
request the same way; the ``clk`` side copies the selected value into a held
word and acknowledges, and the read completes with that word.

The constraints bound every path from one clock to the other to one ``clk``
period (1,119 ps), without clock latency, and give none a hold check; the
one exception is the snapshot address. The slave launches it at the
``hclk`` edge that toggles the snapshot request and holds it until the
acknowledge returns, and the ``clk`` side takes the selected word at the
edge after the request leaves its synchronizer, two ``clk`` edges after the
first stage took the toggle. The address therefore has two ``clk`` periods
(2,238 ps) from launch to capture, less the skew between the two ``hclk``
flops and between the two ``clk`` flops, and its paths into the snapshot
word are bounded to 2,000 ps. The ``clk``-side configuration block asserts
at every capture that the address equals its value two ``clk`` edges
before (``snapshot_address_settled``); the assertion runs in every bench
run on the RTL, and fails when the slave's address register lags its
request by one ``hclk`` edge.

Micro-architecture
------------------

Hub
~~~

``pre_ingress`` registers the packet, cuts the keys, classes the length and
computes the eight lookup indices (``pre_hash``). ``pre_engine_ctrl`` owns
the phase counter, the epoch counter, the reset and clear sequence and
``pkt_ready``. One ``pre_level_ctrl`` per level holds the previous decision,
six relocation registers, the stash, the relocation hash and the command
and result registers of its two partitions. ``pre_merge`` registers the four
scores for the policer. ``pre_ahb_slave`` is the AHB-Lite slave on ``hclk``
and ``pre_cfg_clk`` holds the ``clk`` side of the configuration, the
counters and the read snapshot.

Partition
~~~~~~~~~

``pre_bank`` registers its command word, drives its five SRAMs through
``pre_sram`` wrappers, keeps two lookup rows, three side rows for relocation
steps and the scrub row of metadata fields, computes
the lookup results and relocation choices, arbitrates the R and W slots,
runs the scrub and the metadata clear, and registers its result word. Every
partition input and output is registered inside the partition.

Command word (hub to partition, one every cycle, ``cmd_t`` in ``pre_pkg``):
``access`` says what the next edge is (0 L, 1 W, 2 R); ``valid`` marks a
command. A lookup command carries ``bucket``, ``key`` and ``epoch`` (the
epoch is sent even with ``valid`` low) and ``clear``. A write command carries
``bucket``, ``slot``, ``write_key``, ``key``, ``score``, ``stamp``, and
separately ``cancel`` and ``cancel_id``. A relocation command carries ``id``,
``retry``, ``bucket``, ``key``, ``score``, ``stamp`` and ``epoch``.

A lookup command with ``valid`` low gives no access and a result word of
``kind`` 0. A lookup command with ``clear`` set starts the clear whatever
``valid`` says and gives no read; the metadata rows 0 to 255 are written on
the 256 edges that follow its capture, and fields of a result word that its
kind does not use are zero.

Result word (partition to hub, ``res_t``): at edges ``3k+2`` a lookup result
(``kind`` 1) with ``hit``, ``hit_slot``, ``hit_score`` (decayed), ``empty``,
``parity_error`` and the two lowest valid entries (slot, decayed score, key)
ordered by score then slot; at edges ``3k`` a report (``kind`` 2) with
``report_id`` and ``outcome``.

Sizes
-----

======================== ========= =============================================
Item                     Figure    Derivation
======================== ========= =============================================
kept rows per partition  5         2 lookup rows (life A+4 to A+10, one new per
                                   frame) and 3 side rows (life r+1 to r+10)
scrub row                150 bits  5 metadata fields of 30 (bits 31:30 are zero)
kept row                 480 bits  5 keys of 64 and 5 metadata fields of 32
row flops per partition  2,400     5 rows of 480 (unused SRAM bits keep none)
relocation registers     6         life 16 cycles, one victim a frame
SRAMs                    40        8 partitions, 3 key and 2 metadata each
======================== ========= =============================================

``SLOTS`` is set by measurement. Both levels were synthesized at 4, 5 and 6
slots from the same RTL and settings, with only ``SLOTS`` changed
(``make slots-sweep``), and counted the way the sign-off size check counts
them (buffers, ties and macros aside), with all levels as eight partitions
plus the top's own cells:

===== =========== =========== ============ =====
SLOTS Partition   Top's own   All levels   SRAMs
===== =========== =========== ============ =====
4     13,430      53,178      160,618      24
5     16,002      53,285      181,301      40
6     18,870      53,334      204,294      40
===== =========== =========== ============ =====

Five slots is nearest the 185,000 cells of the requirements. Each slot adds
about 2,700 cells to a partition (its key compare, decay, victim-tree inputs
and 96 bits of each kept row), and the top's own cells hardly change. The
rate and the latency do not depend on ``SLOTS``, since every lookup reads a
whole bucket in one SRAM access.

The planned size of each level is its synthesized cell count at ``SLOTS`` =
5, by unit. Each unit was also synthesized alone with the same settings
(``make unit-counts``). Flat synthesis shares logic across the units, so
their sum is a little above the level's count.

============================================== ======= ======== =========
Unit                                           Alone   Copies   Cells
============================================== ======= ======== =========
kept row (``pre_bank_row``)                    1,942   5        9,710
slot compare (``pre_bank_compare``)            233     5        1,165
two lowest entries (``pre_bank_lowest``)       283     1        283
victim decay (``pre_bank_decay``)              89      1        89
command, result, writes, scrub (``pre_bank``)  \-      1        4,755
**partition**, flat                                             **16,002**
level controller (``pre_level_ctrl``)          10,673  4        42,692
ingress with eight hashes (``pre_ingress``)    4,091   1        4,091
``clk`` side of the configuration, counters    7,351   1        7,351
AHB-Lite slave (``pre_ahb_slave``)             2,645   1        2,645
engine control (``pre_engine_ctrl``)           366     1        366
score merge (``pre_merge``)                    327     1        327
**top's own cells**, flat (sum 57,472)                          **53,285**
============================================== ======= ======== =========

The partition's own part is its flat count less the units inside it. The
sign-off limits plan 21,000 cells for one partition and 54,000 for the top,
both at or above these counts. All levels come to 8 x 16,002 + 53,285 =
181,301 cells at synthesis.

Floorplan
---------

The outline is a wide strip, with the parser above (north) and the policer
below (south). From west to east: the AHB region, the way-0 partitions ``l3
l2 l1 l0``, the hub, and the way-1 partitions ``l0 l1 l2 l3``. The two ways
of a level are the same distance from the hub, so both results of a lookup
arrive together, and every relocation passes through the hub's hash on its
way to the sibling. Channels between partitions are 8.64 um. The hub holds
ingress and hashes at its north end, the controllers in the middle and the
merge at the south end under the score pins.

The partitions are 1.6 times as tall as they are wide, which makes the strip
about 6:1 (see Partition floorplan for the sizes).

Buses over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's pins face the hub, so the command and result buses of levels 1
to 3 run over the nearer partitions on M6, the only horizontal layer that the
top has there, and drop to the pins on M7 and below in the channel beside the
partition. Each partition has 334 bus pins: the 130-bit command, the 203-bit
result (at ``SLOTS`` = 5) and its reset copy. The table counts them against
the M6 tracks over one partition (174.42 um at a 64 nm pitch is 2,725 tracks,
less about 14% under the M6 supply straps).

========== ========================== ======= =====================
Partition  Buses that cross it        Bits    M6 signal tracks
========== ========================== ======= =====================
``l0``     ``l1``, ``l2`` and ``l3``  1,002   about 2,340 (43%)
``l1``     ``l2`` and ``l3``          668     about 2,340 (29%)
``l2``     ``l3``                     334     about 2,340 (14%)
========== ========================== ======= =====================

The tracks are enough, but a wire across two or three partitions (up to 360
um) cannot be buffered where it runs, because no cell stands over a
partition, and in the four-slot layout such wires were routed two to three
times their span and broke the slew limit. So every bus net of levels 2 and
3 gets a repeater (``BUFx4``) in each channel that it passes, and no wire
runs over more than one partition unbuffered. A partition's bus pins stand in
about 35 um of its edge, in the north band, so the repeaters are spread over
the channel's whole height in the order of their pins, and the wires between
them use the M6 tracks over the whole partition. With the repeaters at the
pins' height, global routing of the top overflowed by 4,095 tracks at the
channels between levels 0 and 1. That is 334 repeaters for each level-2 partition and 668 for
each level-3 partition, 2,004 in all. The channel between ``l0`` and ``l1``
holds 668 of them on each side, about 5% of its rows. The repeaters are
placed and locked at the floorplan (``flow/repeaters.tcl``), and timing
repair may still resize them. The scan ports run to the top's own ports and
are buffered by repair like other nets.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

An SRAM is 16.72 by 84 um with all its pins on its west edge on M4, and
M1 to M4 are blocked over it, so the only free layer there is M5. Key SRAMs
0 and 1, which hold four of the five keys, stand one above the other at the
east edge with their pins facing west. Key SRAM 2 and the two metadata SRAMs
form a row at mid-height, starting at the west edge:

=================== ============= ===================================
SRAM                Orientation   Pins face
=================== ============= ===================================
metadata SRAM 1     mirrored      the second channel (18 um)
metadata SRAM 0     as drawn      the second channel
key SRAM 2          mirrored      the first channel (21.2 um)
key SRAMs 0 and 1   as drawn      the first channel and the bands
=================== ============= ===================================

The logic stands in two bands of about 43 um, north and south of the row,
and the channels open into both. Bands of 4.32 um along the row's edges are
kept free of cells in global placement, so that the channels' nets can fan
out of their mouths, and the channels are filled to at most 60%, to leave
room for hold buffers at the SRAM inputs. The partition's own pins are on the
west edge in name order, which takes about 35 um of the north band (none
stand beside the row), and that edge faces the hub (the way-0 copies are
mirrored).

Three other arrangements were placed and globally routed first (run 09).
With the SRAMs in two rows of columns and the logic in a strip west of them
(a 4.9:1 strip), the channel's nets reached the strip only through the band
between the rows, and routing left 24 violations and 202 ps of setup. With
the row of three at mid-height but no free bands at its edges, and with the
row along the south edge and one band of logic, global routing overflowed at
the channel mouths (5,160 and 2,340 tracks).

The core is sized from the synthesized netlist at 53% starting utilization,
with areas taken from the LEF footprints.

====================================== =============
Item                                   Area (um2)
====================================== =============
standard cells, synthesized            2,523
five SRAMs, 5 x 16.72 x 84             7,022
core, (2,523 + 7,022) / 0.53           18,010
====================================== =============

The shape follows from the top. With partitions of width ``w`` and height
``h``, channels of 8.64 um, and the hub and AHB region holding the top's own
cells at 40%, the strip is ``8w + 9 x 8.64 + A/h`` wide and about ``h``
tall, where ``A`` is the hub's and AHB region's area. A height of 1.6 times
the width gives a 106.11 by 170.10 um core (170.1 um holds the two stacked
key SRAMs, 168 um), and with a margin of 2.16 um a die of 110.43 by 174.42
um.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 3664cfa. The repairs of the scrub, of the
``hresetn`` reset of the configuration copy and of the counting of stale
moves (Scrub, Clocks, modes and resets, Relocation registers and stash)
change it in both revisions, and both were laid out again (run 27). The
outline below is that of the freeze and is kept: the floorplan settings
hold the partition's core and the top's AHB and hub widths, so that the
partition's smaller netlist leaves every pin and partition where it was.
Other functional changes are made as ECOs on the routed databases.

============== ============================ ================ ===============
Level          Die (um)                     Die area (um2)   Start use
============== ============================ ================ ===============
``pre_bank``   110.43 x 174.42              19,261           52.9%
top            1,088.42 x 178.74 (6.1:1)    194,545          40.0% of hub
============== ============================ ================ ===============

The partition's core was sized as above from its 2,523 um2 of synthesized
cells at the freeze, and the top's own cells of 7,637 um2 made the hub
106.7 um wide at 40%, so the strip is 8 x 110.43 + 9 x 8.64 + 106.7 + 16.2
(AHB region) + 2 x 2.16 (margins) = 1,088.42 um wide. With the repaired
RTL the partition's cells come to 2,435 um2 (52.4% at the start)
and the top's to 7,849 um2 (41.1% of the hub; run 27).

Power
~~~~~

The top carries power on M8 and M9 and drops to M6 and M7 straps over the
partitions, which reach the partitions' M5 supply pins. The 3% static drop
budget for each rail is shared out as 1% inside a partition and 2% at the
top, at 5 mW for each SRAM and the workload's activity. The top's supplies
are fed from a bump array with a bump every 50 um in both directions for each
rail, the VSS bumps offset from the VDD ones by half a pitch both ways. A bump
is a 16 um pad, which joins every M9 strap of its rail that it covers, so the
drop analysis feeds each such strap at five points across the pad.

The grid is sized for the partitions, which draw nearly all of the current,
most of it in their five SRAMs (43.6 mW a partition and 369.2 mW in all in
the workload, run 10). The drop is 0.40% in a partition and 1.51% at the top
(the top's ``--only ir`` run on the layout of run 10).

======== ===================================================================
Layer    Straps (width and pitch for each rail)
======== ===================================================================
M5       partition supply pins, 0.216 um every 5.4 um
M6       top, 0.288 um every 5.4 um over cells and partitions
M7       top, 0.544 um every 5.4 um over the partitions, every 10.8 um elsewhere
M8, M9   top, 2.0 um (the widest the kit allows) every 7.2 um
======== ===================================================================

The drop analysis draws a partition's current at the middle of its supply
pins, so the current of a whole partition passes the vias at mid-height.
With straps every 10.8 um in the partition, M7 every 10.8 um and 1.6 um M8
and M9 straps every 25 um at the top, the drop was 7.1% (the top's run 05).
The denser partition pins share that current among twice as many vias, M7
over the partitions takes it up to M8, and the M8 and M9 mesh spreads it from
the feed points. Wider M7 straps (1.2 um) overflowed the top's global routing
at the channels, and partition pins every 2.7 um took 19 minutes of detailed
routing against one, so neither was kept.

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters above the hub and runs east and west along the strip into each
partition's clock pin; the top's leaves are balanced against the partitions'
insertion delay from their timing views. ``hclk`` stays inside the AHB
region. The kept rows are gated by ICG cells behind ``pre_clock_gate``, and
synthesis infers further gates for register groups of eight or more flops
with a common enable (never behind an instantiated gate). The test enable of
every gate is on ``scan_en``, so the chains shift through gated flops.

The trees are built to these targets, read at SS on the routed wires:

============================ ========== ===================================
Target                       Figure     Derivation
============================ ========== ===================================
partition skew (own flops)   56 ps      5% of the period
partition insertion delay    600 ps     see below
top skew (own flops and      112 ps     10% of the period
partition leaves)
top insertion delay          1,100 ps   partition's 600 ps plus the trunk
============================ ========== ===================================

Skew comes out of the same cycle as the 34 ps of setup uncertainty. Inside a
partition most paths run from a kept row or an SRAM through the compare and
victim logic in one cycle, and a late capture clock only moves slack between
neighbouring stages, so we give the partition's own tree 5% of the period.
The top adds the trunk along the strip, about 500 um to the outermost
partition, and a partition's leaves are its clock pin's arrival plus its own
insertion delay, so the top may spread over 10% of the period, with every
partition's leaves within half of that (56 ps) of the top's mean. The
partition's insertion delay is bounded so that the trunk to the far
partitions, about 500 ps at SS, still leaves the top's leaves under 1.1 ns,
where the hold repair of the ports stays small. The tree builder is given a
tighter bound (30 ps) than these targets, since it spends what it is given.

Four of five of the partition's flops sit behind clock gates, up to 128
behind one gate, spread over the partition. The partition's tree therefore
copies its clock gates, so that each copy drives a cluster of its flops
beside it and the gated branches are balanced like the rest, and it is
built with no skew on purpose. The top's tree is built without timing. The
partition's views stage writes the mean insertion delay of its flops from
the clock pin at SS, and after the top's tree is built, a partition whose
flops (its clock pin's arrival plus that delay) come after the mean of the
top's own flops takes its clock from the net above the buffer that drives
its clock pin alone (record "Run 13: clock trees to the specification's
targets"). A partition whose flops come more than 65 ps before that mean
gets delay cells (``BUFx2``, at most six) in front of its clock pin, placed
at the pin and added one at a time, each judged by the timer, until the
partition stands within 45 ps of the mean; a cell that would take it past
the mean is taken out again. The stage's figures are placement estimates,
and the routed wires have moved a partition by -9 to +51 ps against the
mean (runs 13, 24 and 29), so the routed ECO stage judges the partitions
again on the extracted wires: in each round a partition more than 35 ps
before the mean there gets one more ``BUFx2`` at its clock pin, and one
more than 35 ps after it loses the delay cell that drives its pin alone;
the changed nets are routed and extracted again, and the rounds end when
every partition is within 35 ps. The window is narrower than the 56 ps
allowed because the views stage's mean insertion delay of the partition
reads some 20 ps less than the project's clock check (407.7 against
427.3 ps in run 29). Where the stage changed a cell it repairs hold as well
as setup. The stage logs name each cell they add or take out.

The top's spare flops (Spare cells) leave the clock net while the tree is
built, and then hang on it, one buffer for each cluster
(``spare_clock_buffer_<n>`` on net ``spare_clock_<n>``, the master of the
leaf it copies), driven by the net that feeds the nearest ungated leaf of
their clock. Left in the tree, the first pool's 40 spare flops on ``clk``
made the builder deepen the top's whole register tree from 13 levels to
16, and the top's flops came 88 ps later against the partitions (run
record 25). The stage log gives the tree's shape after the tree stage:
buffers by level, sinks by kind with their depth and arrival, and the
buffer chains to the earliest and latest flop (``make tree-shape``).

A partition's port registers (the flops that an input port reaches through
logic, or that reach an output port, the scan chains' first and last flops
included) are budgeted from the mean clock arrival of all its flops, and each
of them stays within 5% of the period (55.95 ps) of that mean at every
corner. They sit beside the pins and the clock pin, so the tree clocks them
first. After detailed routing, a clock ECO measures them on the extracted
wires and gives every leaf net that drives port registers more than 40 ps
before the mean one buffer in front of those registers, placed at their
centre; the changed clock nets alone are routed again. A second round takes
those still more than 36 ps early (record "Run 11: partition clock ECO,
both levels again from a fresh clone"). With the copied clock gates the port
registers lie within 24 ps of the mean on the flow's extraction, and these
two rounds find none to delay (run 27); they stay in the flow as the guard
of that limit. A last round takes every flop more than 24 ps before the
mean, which guards the partition's own skew target against a slow branch
of the tree. It runs once, since the router also moves neighbouring clock
wires and a second round can widen the spread (run record 27). The routed
repair then mends hold, with the command inputs taken as arriving 15 ps
earlier than their constraint: sign-off's extraction put the clock of the
command registers up to 14 ps later at FF than the flow's.

Scan
~~~~

Every flop is scanned. Each partition has two chains; the top has its own
chains for ``clk`` flops and separate ones for ``hclk`` flops, and no chain
crosses a clock domain or ends on a synchronizer's first stage. The top's
``scan_in`` and ``scan_out`` have ``SCAN_CHAINS`` bits.

Spare cells
~~~~~~~~~~~

From release 1.1 the top carries a pool of spare cells, so that a later
change of its control logic costs metal and via masks only. The pool is
sized from the one top-level ECO made so far, the insert hold of release
1.0, which took 16 scan flops and 98 gates in five places: beside each level
controller's decision and command registers, and beside the clk-side
configuration's snapshot word. Its gates by function and drive, counted
from the 1.0 ECO script and the cells it added:

=============== ========= ============================== ======================
Function        1.0 cells  Drives                         Built from the pool as
=============== ========= ============================== ======================
AND2            37        36 x2, 1 x4                    AND2
NOR2            20        x1                             NOR2
AND3            8         x1                             AND4, one input twice
INV             5         x1                             INV
AO21            4         x1                             AOI21 and INV
MAJ             4         x2                             two NAND2 and OAI21
NAND2           4         x1                             NAND2
OA21            4         x2                             AOI21 or OAI21 and INV
OR2             4         x4                             OR2
OR4             4         x1                             OR4
AND4            2         x2                             AND4
NOR3            1         x2                             OR4 and INV
NAND3           1         x2                             AND2 and NAND2
scan flop       16        8 x1, 4 x2, 4 x3               SDFHx1, SDFHx3
=============== ========= ============================== ======================

The kit has no two-input multiplexer, so the pool's multiplexer class is
AO22 (with a spare inverter for the select). A spare flop sits on the
free-running clock, so a register that the RTL clocks through a clock gate
is built with its enable as an AND-OR loop on that gate's enable net.

The pool stands in twenty clusters, one where each part of the top's
control logic can change. A cluster is placed at the mean place of the
registers it serves. A level controller's registers that a change touches
stand up to 170 um apart, so each level has four clusters: one beside its
decision group (the decision, stash-valid and insert-count registers), one
beside each command-valid register, and one beside the previous-decision
pair. Every cluster from which the insert hold takes a spare keeps, after
it, at least as many of each function as it took (AND2x2 and AND2x4 are one
function, SDFHx1 and SDFHx3 another), so that a second change of the same
shape finds its cells in the same place. The ECO stage writes the pool by
cluster and master (pool, used, left) and stops where that rule fails
(``reports/spare_pool.txt``; seen failing once with half of level 0's
AOI21x1 removed, ``make eco-pool-fault``). The other clusters hold a
general set. The AHB slave's cluster
stands beside its state machine and snapshot address register, in the
channel west of the hub, and not at the mean of all its registers (the
configuration and seed data registers are in the hub), since the 1.0 trials
found the snapshot address bits slow where they had to reach the hub. The
metal-only ECO decodes the ``STATUS`` address there (Gate-level change),
so that cluster holds six AND4 cells.

==================== ====== ============================================ =====
Cluster              Clock  Placed at the mean of                        Cells
==================== ====== ============================================ =====
``level0`` to        clk    the level controller's ``dec_valid``,        80
``level3``                  ``dec_victim``, ``dec_write_key``,
                            ``increment[4]``, ``increment[6]`` and
                            ``entry_valid[9:6]`` (9)
``level<n>cmd0``,    clk    ``command_valid[0]``, ``command_valid[1]``   19
``level<n>cmd1``            (1 each)
``level<n>prev``     clk    ``pre_prev_bucket[1:0]`` (2)                 17
``config``           clk    ``snapshot_word[7:0]`` and                   84
                            ``clear_counters``
``ahb``              hclk   the slave's state, request and address       46
                            registers (19)
``ingress``          clk    every ``u_ingress`` register                 40
``merge``            clk    every ``u_merge`` register                   40
==================== ====== ============================================ =====

============ ============== ============ ============= =================================
Master (RVT) Level decision Command      Previous      Config / general cluster
============ ============== ============ ============= =================================
SDFHx1       6              \-           \-            8 / 4
SDFHx3       4              \-           \-            \-
INVx1, INVx2 6, 2           2, -         2, -          6, 2 / 2, 2 (AHB 4, 2)
BUFx2, BUFx4 2, 2           1, -         1, -          2, 2 / 2, 2
NAND2x1      6              2            2             4 / 4
NOR2x1       10             2            4             32 / 4
AND2x2       16             8            4             4 / 4
OR2x2        8              2            2             8 / 4
AOI21x1      4              1            1             2 / 2
OAI21x1      4              1            1             2 / 2
AOI22x1      2              \-           \-            2 / 2
AND4x1       4              \-           \-            6 / 2 (AHB 6)
OR4x1        2              \-           \-            2 / 2
AO22x1       2              \-           \-            2 / 2
============ ============== ============ ============= =================================

The counts of the level clusters were set from the ECO stage's table, not
from the 1.0 gate count alone: the insert hold takes each spare nearest its
gate's place, so a cluster serves the gates of its neighbours too. With the
first counts of these clusters (decision: 4 SDFHx1, 2 SDFHx3, 6 NOR2, 14
AND2, 6 OR2; command: 2 AND2; previous: 2 NOR2) the rule failed at nine
places: level 3's decision cluster gave five of its six SDFH, five of its
six NOR2 and eight of its AND2 to the gates of levels 2 and 3, level 0's
previous-decision cluster both its NOR2, and five command clusters both
their AND2. Three more rounds raised the counts to those above (command AND2
to 4 and then 8, decision OR2 to 8 for level 2, whose OR2 went to the
``STATUS`` bits beside it), and with them every cluster keeps what it gave
(run 25).

The whole pool is 750 spare cells and 193 tie cells, 92.22 um2, which is
1.06% of the top's 89,002 cells (fill, taps and macros aside) and 0.42% of
the hub's 22,161 um2 (the hub with its two channels, 123.98 um wide). Its
leakage at TT is 99.9 nW, from the Liberty's state-averaged figures, against
the block's 370.9 mW of power in the workload, so the pool costs nothing
that the power budget can see. These figures come from
``scripts/spare_pool.py`` on the base top's database of run 30; they leave
out the eight buffers that hang the spare flops on the clock tree.

Distance. A spare far from the place its gate wants puts a long wire in the
path: in the review of the first 1.1 pool, command-valid gates on spares 152
and 169 um from their flops missed setup by 18.0 and 16.3 ps at SS (Design
review, P2). The insert hold takes each spare from a cluster that still
keeps the pool rule once it gives it, and the nearest one only where no
cluster does. On the layout of run 31 the worst setup slack through a spare
is +51.2 ps at SS (``make eco-spare-distance``, routed ECO revision with
the flow's extraction; level 1's ``command_valid[1]`` through its
``write_valid1`` AND, 20.7 um from its place). Eighteen spares stand more
than 30 um from their gates' places, the farthest 52.2 um (level 2's
``three`` NAND of the hold flag, +536.3 ps through it); the paths through
those eighteen have +61.8 ps or more at SS. A later change whose gates land
more than 30 um from every cluster with a free spare of their function
needs its paths read at SS before it is taken.

A spare gate's inputs are tied low, four spare cells to a ``TIELOx1`` beside
them, and its output is left open. Spare flops take a tied D, hang on
``clk`` (``hclk`` in the AHB cluster) through a buffer of their cluster at
the depth of the flops beside them (Clock structure), and are stitched into
the nearest chain of their clock, after the nearest flop that already feeds
another flop's scan input. Spare gates and ties are marked do-not-touch, so
that no repair step resizes or removes them. Names are
``spare_<cluster>_<master>_<index>`` (``spare_level0_and2x2_3``), ties
``spare_<cluster>_tie_<index>`` on nets ``spare_<cluster>_low_<index>``.

An ECO claims a spare by name and master: a spare is free while every
input (D for a flop) is still on a ``spare_*_low_*`` net. The ECO takes
the free spare of the wanted master nearest the place the new gate needs,
moves its inputs from the tie net to the logic, and connects its output.
A claimed flop keeps its clock and its scan links, so the chains and the
clock tree are those of the base. A tie whose loads are all claimed keeps
its net, with its output the only pin on it, and loses the net's wires; a
tie with no connection at all would leave the netlist, which a metal-only
change may not do.

The pool is placed by ``flow/spares.tcl``, a stage between detailed
placement and the clock tree, on the free sites nearest each cluster's
place. The clock-tree stage hangs the spare flops on the tree (Clock
structure).

Functional ECO: insert hold
---------------------------

The ECO revision adds the insert hold of the interface specification (ECO
revision: insert hold) to the base. The base's RTL, testbench and scripts
are unchanged by it, so ``make`` rebuilds the base. The RTL change stands
as a patch in ``eco/``, which ``make eco-sources`` applies to a copy in
``build/eco/src``, with the bench's changes in a second patch there. The
layout change is a script, ``eco/insert_hold.tcl``, that starts from the
base top's routed database and writes the ECO revision's database, DEF,
netlist and parasitics. It is a metal-only change on the spare pool (Spare
cells): no cell is added, removed, moved or resized, fill included, so the
two revisions share every base layer and differ in metal and via masks
only. The partitions are not touched.

Margin kept for the ECO revision. A metal-only change can only lengthen
the paths it touches, so the base keeps margin on them. The top's repair
stages (placement, clock tree, global route, the repair after detailed
routing and the routed ECO stage) hold every ``hclk``-to-``clk`` crossing
40 ps inside its bound, the snapshot address paths into bits 7:4 of the
snapshot word 100 ps inside theirs (Crossings), and the eight registers of
each level controller that the insert hold gates (``increment[4]``,
``increment[6]``, ``dec_victim``, ``dec_write_key``,
``command_valid[1:0]``, ``pre_prev_bucket[1:0]``) 40 ps inside the
period. These are tighter limits given to the repair only; sign-off and
the flow's finish and views stages read the functional constraints alone.

RTL change
~~~~~~~~~~

In each level controller the insert-issue term gains the hold:

.. code-block:: systemverilog

   assign hold_miss = phase == 2'd1 && stage_valid && hold && !hit[0] && !hit[1] && !stash_hit;
   assign insert_issue = !hit[0] && !hit[1] && !hold_miss;

Three registers are added to each controller and four to the clk-side
configuration block:

================ ========================== ==================================================
Register         Clock                      Next value
================ ========================== ==================================================
``hold``         ``clk``                    1 at four stash entries, 0 at one or none, else
                                            kept; 0 at ``rst_n``
``dec_skip``     ``clk``, phase-1 enable    ``hold_miss``; cleared with the decision register
``skip_write``   ``clk``                    ``hold_miss`` of the previous edge
``held[3:0]``    ``clk``                    ``hold | (held & !clear_counters)``; 0 at ``rst_n``
================ ========================== ==================================================

``dec_skip`` marks the decision register as holding a held miss, so that
the next packet is not corrected by it. ``skip_write`` is set only in the
cycle before the write edge of a held decision, and it masks the command
valid bits. Since it is never set before a lookup or relocation edge, the
mask can stand at every edge, and no phase decode is needed at the command
registers. ``held`` drives ``STATUS`` bits 7:4. A table clear empties the
stash, so ``hold`` ends at the next edge without a clear term of its own.

Gate-level change
~~~~~~~~~~~~~~~~~

The script finds every object by its register name in the routed netlist,
and every spare by its name prefix. The flop that counts ``INSERTS`` already
takes the decided packet with no bucket hit and no stash hit as its input,
which is the held miss before the hold term, so the change needs no access
to the decision logic itself:

* ``hold`` takes the four stash valid flops through nine pool gates (the
  majority and three-input terms of 1.0 are built from two-input ones);
* the inputs of the ``INSERTS``, ``VICTIMS``, ``dec_victim`` and
  ``dec_write_key`` flops gain an AND with the inverse of the held miss
  (for ``INSERTS``, whose input is the miss itself, the inverse of
  ``hold``); the other three each take the held miss from a NAND2 of their
  own beside them, since their flops stand up to 150 um apart;
* ``skip_write`` takes the held miss; ``dec_skip`` loads the held miss and
  the decision register's own input (zero at reset and clear) while the
  decision registers' clock gate is enabled, and keeps its value otherwise,
  through an AND4, a NOR2 and an OR2 on that gate's enable net;
* the command valid and previous-decision flops of both ways gain an AND;
* each level's ``HELD`` flop and its gates stand beside that level's
  ``hold`` flop and take ``hold``, the counter clear and the configuration
  reset there, and a ``BUFx4`` of the level's cluster drives the bit to the
  snapshot word; the snapshot word's bits 7:4 gain an OR with ``HELD`` at
  the ``STATUS`` address, outside either reset and only while the word
  captures. The base clocks the word without a clock gate, so the logic
  that keeps it between captures stands in front of its D pins, and the OR
  behind that logic must be gated by the capture condition, or bits 7:4
  would follow ``HELD`` between captures. The script finds that condition
  in the word's own logic by case analysis: with both resets off and the
  synchronized request and the acknowledge set in their four states, the
  net that reads 1 (or 0) exactly where the two differ. Of those nets it
  takes the earliest, the hold logic's enable ahead of its buffer tree,
  and stops if there is none. The inverse of the condition joins the
  address match and both resets in one OR4.

A signal with a buffer tree (resets, snapshot address, counter clear) is
taken from the copy whose pins pass nearest the new gate, and an inverter
is taken from the pool only where no copy of the wanted polarity passes
near. The counter clear for the ``HELD`` bits, which passes far from them,
is taken through a buffer of the pool standing at the copy, where one stands
within 20 um; the configuration reset, whose register drives a few loads
beside itself, reaches the ``HELD`` bits and the ``STATUS`` gates through
one ``BUFx4`` beside that register. The ``STATUS`` decode takes each
snapshot address bit from a buffered copy that passes within 20 um, where
one does, since a register's own output slows with every load. ``hold``
is made by an ``INVx2``, since it reaches some ten gates. A gate in front
of a flop's input goes in at the start of the buffers that carry the
flop's input alone, as far up as a free spare of its master stands within
30 um of the buffer it goes in front of, and stands beside that buffer;
with no such spare it stands in front of the flop. The gates of the held
miss go in instead at the point of that chain nearest the miss signal's
source, since theirs is the path that the change lengthens most. The three
gates of each ``HELD`` bit want the place of its flop. Every other
gate wants the mean place of the cells it connects to; each
takes the free spare of its master nearest its place. Where a buffer alone
drove a snapshot word bit and a free OR stands within 30 um of it, the OR
takes the buffer's input and drives the bit's net itself, and the buffer
stays with its output open, so the path gains no stage. The spare flops
keep the clock and scan links of the base.

Every gate that goes in front of the D pin of a register with an enable
is checked before it is placed. Where a clock gate applies the enable, the
gate is right as it stands. Where logic in front of D reads the register's
own output, the gate's own term must be gated by the capture, as for the
snapshot word, or the script stops; it also stops where it finds neither.
On the base the registers of the level controllers that the change gates
(``dec_victim``, ``dec_write_key``, ``pre_prev_bucket[1:0]``) are all
behind clock gates.

The script then routes only the changed nets (the tie nets that lost loads
among them), extracts, and mends any hold miss with a spare buffer in front
of the missing endpoint, since no cell may be added. It counts the spares
it used and stops above 150; it stops if a pin of a spare is over a slew,
capacitance or fanout limit on its extracted wires at either corner, and
if any cell differs from the base in master, place or
orientation.
