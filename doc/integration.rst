Integration notes
=================

Lancetfish-PRE is delivered as one hard block, ``lancetfish_pre``, for the
port slice of the mitigation ASIC. This note is for the team that places it
on the chip. The ports and their timing are in the interface specification.

Placement on the chip
---------------------

The block is a wide strip with the parser above it and the policer below it.
The parser pins (``pkt_*``) are on the north edge, the score pins
(``score_*``) on the south edge, and the AHB-Lite, ``hclk``, ``hresetn`` and
test pins on the west edge. ``clk`` and ``rst_n`` enter on the north edge
above the hub. Signals use M1 to M7; M8 and M9 carry the supplies and must
be fed from the chip's bump array over the block's M9 straps.

Clocks and resets
-----------------

======== ======================================================================
Signal   What the chip must provide
======== ======================================================================
clk      893.7 MHz (1.119 ns), the port clock; no phase relation to hclk
hclk     500 MHz fabric clock
rst_n    asynchronous, active low; synchronized inside
hresetn  active low, released on an hclk edge, as AHB-Lite requires; timed as
         a synchronous input with the AHB budget
======== ======================================================================

After either reset the engine clears its table (about 290 ``clk`` cycles)
before ``pkt_ready`` rises. Software must set ``CTRL.ENABLE`` before packets
are accepted; after ``hresetn`` it reads zero again.

Timing budgets
--------------

The block is signed off with the budgets below, counted from the mean clock
arrival at its registers, drivers of ``BUFx2_ASAP7_75t_R`` strength and loads
of 5 fF. The chip must give the block at least these windows.

=============================== ========== ===========
Interface                       Input      Output
=============================== ========== ===========
parser (``pkt_*``)              450 ps     450 ps
policer (``score_*``)           \-         450 ps
AHB-Lite, ``hresetn``           1.1 ns     1.1 ns
test ports, mode ``shift``      3.0 ns     3.0 ns
=============================== ========== ===========

Modes and constraints
---------------------

There are two modes, each with its own SDC in ``constraints/``:
``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift`` (``scan_en`` at
1, both clocks at 10 ns). The SDCs source the sign-off command's SDC procedures for
the mean clock arrival, so the chip's own constraints should take the
budgets above rather than read these files.

Scan
----

Every flop is scanned. ``scan_in[15:0]`` and ``scan_out[15:0]`` go through
the eight partitions, two chains each; ``scan_in[21:16]`` carry the top's
``clk`` flops and ``scan_in[23:22]`` its ``hclk`` flops. Chains never mix
clock domains. In ``shift`` mode every clock gate is held open by
``scan_en``.

Views
-----

``make handoff`` gathers the hand-off views under ``build/handoff``: the
top's GDS, DEF, SPEF, routed netlist, LEF and Liberty for the SS, TT and FF
corners, each SDC, and the partition's GDS, SPEF, routed netlist, LEF and
Liberty for the same corners. Each Liberty view was written in a session
with its corner alone, from an SDC without the driving cells. The SRAM
timing comes from a typical-only Liberty, so every figure that depends on it
is an estimate.

Supplies
--------

The M9 straps are 2.0 um wide, one ``VDD`` and one ``VSS`` every 7.2 um,
and the M8 straps cross them at the same pitch. The static drop was
computed with a bump every 50 um in both directions for each rail, the VSS
bumps offset by half a pitch both ways, each a 16 um pad that joins the M9
straps of its rail under it (the top's run 10 gives the figure). The chip's
bump array should feed the block at least that densely.

Placed cells by kind
--------------------

The tables count every instance of the routed databases of run 14 by kind
(``make cell-kinds``). A cell whose name and master are those of the
synthesized netlist is synthesized logic (a scan flop counts as the flop it
replaced), one that kept its name but not its master was resized or given
another Vt, and the cells that the flow adds are told apart by the names
each step gives them, while macros, ties, taps and fill are told apart by
their masters. The count fails if any instance falls in no kind or in more
than one.

Partition (``pre_bank``), one copy:

============================ =========
Kind                         Instances
============================ =========
SRAMs                        5
synthesized logic            11,630
resized cells                3,459
hold buffers                 3,224
clock tree buffers           461
clock-gate copies            127
clock-gate enable buffers    45
port buffers                 309
timing repair cells          3,911
slew and load buffers        23
tie cells                    160
placed cells                 23,349
taps                         2,373
fill                         148,393
============================ =========

Top (``lancetfish_pre``):

============================ =========
Kind                         Instances
============================ =========
partitions                   8
synthesized logic            44,434
resized cells                8,458
bus repeaters                2,004
hold buffers                 4,111
clock tree buffers           669
port buffers                 208
timing repair cells          21,194
slew and load buffers        4,600
tie cells                    88
placed cells                 85,766
taps                         11,632
fill                         734,522
============================ =========

Placed cells are all standard cells but taps and fill. Over all levels
that is 8 x 23,349 + 85,766 = 272,558 placed cells, against 8 x 16,060 +
54,026 = 182,506 synthesized ones (the netlists hold 16,063 and 54,080
standard cells, of which 3 and 54 are buffers and ties). The flow keeps
52,892 synthesized cells of the top and adds 32,874, of which 19,785 are
buffers of timing repair. The clock-gate enable buffers of the partition
drive the enable pins of its clock gates and their copies. The bus
repeaters are the 2,004 that the floorplan plans (specification, Buses
over the partitions): 334 for each level-2 partition and 668 for each
level-3 partition, all still ``BUFx4`` and locked in place.
