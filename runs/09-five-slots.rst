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
