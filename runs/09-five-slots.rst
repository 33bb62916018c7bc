Run 09: five slots, and a partition floorplan for five SRAMs
============================================================

The routed design of run 08 counted 161,823 cells over all levels at four
slots, 12.5% under the requirements' 185,000. ``SLOTS`` now accepts any
value from 4 to 8 (key SRAMs ``ceil(SLOTS/2)``, metadata SRAMs
``ceil(SLOTS/4)``, unused SRAM bits written as zero and masked on read),
and it is set by measurement.

Slot count
----------

Both levels were synthesized from the same RTL and settings at 4, 5 and 6
slots (``make slots-sweep``, two threads a run) and counted as the sign-off
size check counts:

===== =========== =========== ============ =====
SLOTS Partition   Top's own   All levels   SRAMs
===== =========== =========== ============ =====
4     13,430      53,178      160,618      24
5     16,002      53,285      181,301      40
6     18,870      53,334      204,294      40
===== =========== =========== ============ =====

Five slots is nearest 185,000. At four slots the partition counts 13,430
here and 13,488 in run 08's eight-thread synthesis of the same logic, so the
count moves by about 0.4% with the thread count. The bench at five slots
measured 297.9 Mpps and a score latency of 10 cycles, as at four slots
(out folder ``bench5``, RTL of commit bc7b404).

Partition floorplan
-------------------

The partition's cells and SRAMs need an 18,010 um2 core at 53%. Four
arrangements of the five SRAMs were taken to global routing on the same
netlist:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Core (um)
     - Global route
     - Detailed route
   * - two rows of three columns, logic strip west, band of 11 um between
       the rows
     - 95.0 x 168.3
     - 17,044 overflowed edges; 844 nets across the band against 476 tracks
     - \-
   * - the same with a band of 21.84 um
     - 95.0 x 190.1
     - no overflow, 19% of the die over the router's capacity
     - 24 violations left, setup -202 ps on the routed wires
   * - key pair stacked at the east edge, row of three at mid-height (a
       first try left 3.2 um west of the row, which drew 879 nets and
       overflowed by 17,499)
     - 106.1 x 170.1
     - 5,160 tracks over, at the row's south edge
     - \-
   * - the same with the row along the south edge, one band of logic,
       without and with a soft band of 4.32 um along the row
     - 106.1 x 170.1
     - 7,753 and 2,340 tracks over, at the channel mouths
     - \-
   * - key pair stacked, row at mid-height, soft bands of 4.32 um along the
       row
     - 106.1 x 170.1
     - 153 before repair, routed
     - 0 violations, setup +4.8 ps and hold +6.7 ps in the flow's repair

The last one is the floorplan now. The wires that the row blocked came out of
the channels' mouths and met the logic placed right against the row; the
soft bands keep global placement off the row's edges, as the four-slot
floorplan did at its channel mouths. The strip with these partitions is
1,088 by 179 um, 6.1:1.

The top's DRC markers
---------------------

Run 08's 1,991 M4.W.3 markers lay on the M4 pads of the generated
``via4_5_216_96_2_1`` arrays, 0.216 by 0.096 um. Each pad covered the whole
96 nm height of an SRAM supply pin, and M4.W.3 forbids a vertical width that
is an even multiple of 24 nm. Those vias stand on the SRAMs' pins, not under
the partition's supply pins as first thought, and the partition's own run did
not flag them because its DRC checked 36 windows, none over an SRAM's supply
pins (the top's run checked 288). The grid now swaps each of them for a
single-bar via with a 24 nm M4 pad inside the pin (3,395 in a partition).

The top on the new partitions
-----------------------------

The partition's bus pins are placed in name order and take about 35 um of
its edge, in the north band. With each repeater at its pin's height, the
channel between levels 0 and 1 held the pins of level 1 and 668 repeaters in
that span, and global routing of the top overflowed (4,095 tracks at x = 720
and 380 um, y = 120 to 170 um, mostly M6). Splitting the pins into a command
group north and a result group south made the partition's detailed routing
crawl (over 80 violations after 40 minutes) and was dropped. Spreading the
repeaters over the channel's height in the order of their pins passed: the
top's global routing ended with no overflow, setup +42.8 ps and hold +15.0 ps
after repair, and the routed top read setup +7.5 ps and hold +14.0 ps in the
flow, with one net widened by the ECO stage.

Clock trees
-----------

Sign-off's port-skew check failed on the routed partition (layout checks
only, this floorplan): the port registers spread 66.6 ps against 55.95 ps
(5% of the period), with ``cmd_q[125]`` at 516.4 ps against a mean of 583 ps.
The project's clock check read 551.3 to 708.8 ps over all flops at SS, a
skew of 157.5 ps against the specification's 56 ps; the latest flops are the
32-bit chunk of metadata SRAM 1 in the kept rows, behind their own gates.
Three changes were tried on the same placement and none was kept:

================================================ ============== ===============
Change                                           Tree estimate  Routed, flow
================================================ ============== ===============
none                                             420 to 452 ps  551 to 709 ps
builder's ``-balance_levels``                    420 to 452 ps  (same tree)
clock wires on M4 and M5, estimated there        534 to 669 ps  540 to 728 ps
================================================ ============== ===============

On top of the M4 and M5 wires, 50 BUFx2 delays in front of the early port
registers (four rounds after the tree) brought the estimated spread of the
324 port registers from 43.4 to 30.7 ps, but on the routed wires their worst
distance from the mean grew from 29.3 to 70.5 ps in the flow's extraction.
That extraction read 29.3 ps on the unchanged tree where sign-off read
66.6 ps, so the flow's figures do not predict sign-off's port skew here. Both
clock misses stand in the pending list.
