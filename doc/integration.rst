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
rst_n    asynchronous, active low; synchronized inside. ``rst_n`` must stay low
         for at least eight ``clk`` cycles (9 ns), and a shorter pulse is not
         allowed.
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
1, both clocks at 10 ns). The SDCs source the sign-off command's SDC
procedures for the mean clock arrival. The hand-off copies of each revision
have those calls resolved to plain options and stand alone (see Hand-off).
Inside the block every path between ``clk`` and ``hclk`` is bounded to one
``clk`` period (1,119 ps) without a hold check, and the paths from the
snapshot address into the snapshot word to 2,000 ps (specification,
Crossings), so the two clocks need no phase relation.

Scan
----

Every flop is scanned. ``scan_in[15:0]`` and ``scan_out[15:0]`` go through
the eight partitions, two chains each; ``scan_in[21:16]`` carry the top's
``clk`` flops and ``scan_in[23:22]`` its ``hclk`` flops. Chains never mix
clock domains. In ``shift`` mode every clock gate is held open by
``scan_en``.

Revisions
---------

Two revisions of the top are delivered, with the same partitions, ports,
pins and outline. The base is the frozen design. The ECO revision adds the
insert hold (interface specification, ECO revision: insert hold), made by a
script on the base's routed database. From release 1.1 the base carries a
spare pool and the ECO is made of it by metal changes alone (Spare pool and
metal masks, below). Software tells them apart by
``STATUS`` bits 7:4, which read zero in the base and carry the ``HELD`` bit
of each level in the ECO revision. Both have the same port budgets and
clock figures below. The ECO revision's own timing views differ from the
base's only by the delays of the paths that it changed.

Each Liberty view was written in a session with its corner alone, from an
SDC without the driving cells. The SRAM timing comes from a typical-only
Liberty, so every figure that depends on it is an estimate.

Hand-off
--------

``make handoff`` fills one folder for each revision of the top:
``build/handoff/base`` for the frozen top and ``build/handoff/eco`` for the
top after the insert-hold ECO. It only gathers what the flow built and never
runs a stage itself. The base needs ``make bank top top-views``, and the
ECO also needs ``make eco eco-views``. A revision whose GDS or views are
missing, or older than its final database, fails with a line that names
what to run.
Files are copied again only when the content of their source changes.

============================================== ================================================
File                                           Contents
============================================== ================================================
``lancetfish_pre.gds``                         the top, merged with the partition's GDS and
                                               the cell layouts
``lancetfish_pre.lef``                         the top's abstract
``lancetfish_pre_ss.lib``, ``_tt``, ``_ff``    the top's timing views at SS, TT and FF
``lancetfish_pre.v``                           the top's routed netlist
``lancetfish_pre.spef``                        the top's parasitics
``lancetfish_pre_func.sdc``, ``_shift.sdc``    constraints of each mode that stand alone
``pre_bank.gds``, ``.lef``, ``.v``, ``.spef``  the partition's layout, abstract, netlist and
                                               parasitics
``pre_bank_ss.lib``, ``_tt``, ``_ff``          the partition's timing views
``signoff.txt``                                the verdict of each level's sign-off run and the
                                               status of every check
``MANIFEST.txt``                               every file with its sha256, size and source
============================================== ================================================

There is one SPEF for each level, not one for each corner. ASAP7 has a
single set of extraction rules, so the flow extracts once and sign-off
times SS, TT and FF on the same parasitics. ``signoff.txt`` copies the
verdict and check status from the sign-off reports of ``pre_bank`` and
``lancetfish_pre`` (``lancetfish_pre_eco`` for the ECO). If a report has
not been written, the file says so and gives no verdict.

The SDCs in ``constraints/`` cannot be handed over as they are, because
they source the sign-off command's procedure file and take each port
budget's clock and reference from ``at_mean_arrival``. On a routed database
that procedure returns ``-clock CLOCK -reference_pin PIN``, where PIN is the
clock pin of the register nearest the mean clock arrival.
``scripts/handoff_sdc.tcl`` opens the revision's final database with its
SPEF at SS, sources the constraints as sign-off does (clock trees built)
and writes them out with every call resolved. The ``source`` line becomes
``set_propagated_clock [all_clocks]``, since the procedure propagates the
clocks as it measures them, and each ``{*}$outside`` becomes what the call
returned. In the base, the parser inputs then read::

    set_input_delay -clock clk -reference_pin [get_pins {g_level[0].u_level_ctrl.result[1][7]$_DFF_P_/CLK}] -max 450 [get_ports {pkt_valid pkt_addr* pkt_len*}]

The first line of each copy names the database, SPEF, SDC and commit it
came from. A fresh session then reads the copy alone on the same database.
Any warning, such as a name that matches nothing, fails the target, and so
does a worst setup or hold slack more than 0.5 ps from the original's at
SS or at FF. A session at FF would pick other reference registers
(``u_cfg_clk.counter[800]$_DFF_P_`` for ``clk`` in the base), but the
copy resolved at SS gives the same worst slack there. ``make
handoff-sdc-fault`` shows the check failing on a copy whose port delays
count from the clock edge, as the procedure answers before the tree is
built. That copy is kept in ``tests/cases``.

In both revisions, the copies and the original constraints give the same
worst slack to the last digit printed. Run 31, ``make handoff`` on the
signed-off layouts of that run, each revision's final database
(``build/flow/lancetfish_pre`` for the base, ``build/eco/flow`` for the ECO
revision) with the flow's own extraction of that database:

======== ===== ========= ======== ========= ========
Revision Mode  Setup, SS Hold, SS Setup, FF Hold, FF
======== ===== ========= ======== ========= ========
base     func  +77.103   +27.331  +141.196  +15.005
base     shift +3880.059 +27.331  +3922.196 +15.005
ECO      func  +51.163   +27.040  +141.187  +15.001
ECO      shift +3880.046 +27.040  +3922.187 +15.001
======== ===== ========= ======== ========= ========

The figures are in ps. They come from the check's own sessions, which read
the flow's SPEF rather than extracting afresh as sign-off does, so they are
the flow's figures of each database, not the sign-off's. Release 1.1's rows
(run 26) read +29.338 / +15.104 ps for the base and +29.087 / +15.040 ps
for the ECO revision (func, SS setup and FF hold); the first 1.1 pool's
rows, run 24, read +35.851 / +14.774 ps for the base and +36.002 /
+14.774 ps for the ECO revision, func. Release 1.0's rows (run 21, databases of release 1.0) read
+19.203 / +14.753 ps (base, func) and +19.218 / +13.754 ps (ECO); the
+4.481 and +6.435 ps that an earlier check gave for the 1.0 ECO came from a
database that was not kept, and its cause was not looked into.

The ECO folder holds the same files as the base, and also the ECO's RTL
patches and script in a subfolder ``eco`` (``rtl.patch``,
``insert_hold.tcl``). The partition's files are the same in both, since the
ECO changes the top only. Every file of the top in the ECO folder comes
from the ECO database, so its netlist holds the hold flags and the
``HELD`` bits of levels 0 to 3 in ``STATUS`` bits 7:4, which read zero in
the base (interface specification, ECO revision: insert hold). The ECO
keeps the top's ports and pins, so its LEF is the base's and its Liberty
has the same pins and arcs, with their own timing. The ECO's reference
register for ``clk`` is ``u_ingress.stage_bucket[24]$_DFFE_PP_``, since
its own clock arrivals decide it.

Clock tree of the chip
----------------------

The chip's ``clk`` tree ends at the block's ``clk`` pin, and the block's own
tree takes it from there to every register. Measured by the project's clock
check on the routed databases (run 31, SS, flow extraction):

=============================== ===================== =====================
Figure                          Base                  ECO revision
=============================== ===================== =====================
``clk`` insertion, top's flops  785.0 to 852.2 ps     785.6 to 853.1 ps
                                (mean 817.4 ps)       (mean 818.0 ps)
``clk`` skew, top's flops       67.2 ps               67.5 ps
partitions against that mean    -15.3 to +16.1 ps     -15.7 to +15.5 ps
``hclk`` insertion, skew        452.4 to 460.6 ps     452.9 to 460.8 ps
                                (mean 457.7 ps),      (mean 457.7 ps),
                                8.2 ps                7.9 ps
=============================== ===================== =====================

The port budgets above count from the mean arrival, so the chip's tree
should balance the block's ``clk`` pin against its own registers as if the
pin's latency were the mean insertion delay.

Power and IR drop
-----------------

On the sustained workload at TT the top draws 370.9 mW and each
partition 43.75 mW, counted within the top's figure (base, run 31); the
ECO revision draws 370.9 mW. The block's 3% static drop budget for each
rail is shared out as 1% inside a partition and 2% at the top
(specification, Power), since the two drops add. The partition alone drops
0.15% on each rail, and the top 1.51% on ``VDD`` and 1.42% on ``VSS``
(run 31, both revisions), against the bump pattern below. The drop in the
chip's own supply network comes on top of these.

Margins to watch
----------------

The base top meets setup at SS by +67.7 ps and the ECO revision by
+59.6 ps (sign-off, run 31), and hold at FF by +14.3 and +14.3 ps. Flat
timing of the whole hierarchy at FF reads +6.6 ps of hold (own check, both
revisions). That path lies inside ``u_bank_l3_w0``, from the partition's
reset copy (``reset_n_q``) into the scan input of a side-row flop
(``side_victim_score[37]``). The partition signed off alone reads +6.5 ps
of hold, and the top with the partition's timing views more, because a
view hides the inside of the partition from the top.

Open items
----------

The partition, the base top and the ECO revision pass sign-off (run 31,
whole runs with ``--record``), and ``make handoff`` wrote both revisions'
folders from those layouts. There has been no release run from a clean
checkout since release 1.1. What the chip team should still know:

* The flat hold margin above is the thinnest one, and no margin was added
  for it.
* The SRAM has a typical view only, so every timing figure of an SRAM path
  is an estimate at SS and FF.
* Eighteen of the ECO revision's 149 spares stand 30 to 52.2 um from their
  gates' places, with +61.8 ps or more of slack through them at SS (flow
  extraction).
* The insert hold takes 149 spares of the ECO script's budget of 150.
* The seven faults planted by hand in the ECO logic all failed the ECO
  bench of release 1.1 (run 24); they were not run again on the repaired
  RTL.
* Every partition's flops stand within -15.7 to +16.1 ps of the mean of
  the top's own (run 31, both revisions), against the 56 ps allowed.
* The spare pool's rule (each cluster keeps what the insert hold took) holds
  for the insert hold as it is; a later change of another shape should read
  the ECO stage's pool table first.

Spare pool and metal masks
--------------------------

The base top carries 750 spare cells and 193 tie cells (92.22 um2, 1.06%
of the top's 89,002 placed cells, fill, taps and macros aside) in twenty
clusters: eighteen in the hub or at its edge, and the command clusters of
level 1's way 1 and level 2's way 0 beside those partitions, where their
``command_valid`` registers stand (specification, Spare cells; counts from
``scripts/spare_pool.py`` on the base of run 30, places the spares stage's
targets in that layout):

=============== ===== ============== ===== ==== ================================================
Cluster         Clock Place (um)     Cells Ties Beside
=============== ===== ============== ===== ==== ================================================
``level0``      clk   590.0, 60.3    80    20   level 0's decision, stash-valid and insert-count
                                                registers
``level0cmd0``  clk   597.5, 86.4    19    5    ``command_valid[0]`` of level 0
``level0cmd1``  clk   615.7, 81.8    19    5    ``command_valid[1]`` of level 0
``level0prev``  clk   602.3, 123.9   17    5    ``pre_prev_bucket[1:0]`` of level 0
``level1``      clk   577.1, 119.1   80    20   level 1's decision group
``level1cmd0``  clk   559.0, 150.4   19    5    ``command_valid[0]`` of level 1
``level1cmd1``  clk   733.6, 123.9   19    5    ``command_valid[1]`` of level 1
``level1prev``  clk   591.0, 163.5   17    5    ``pre_prev_bucket[1:0]`` of level 1
``level2``      clk   523.7, 44.2    80    20   level 2's decision group
``level2cmd0``  clk   379.4, 57.5    19    5    ``command_valid[0]`` of level 2
``level2cmd1``  clk   553.5, 44.0    19    5    ``command_valid[1]`` of level 2
``level2prev``  clk   520.7, 133.0   17    5    ``pre_prev_bucket[1:0]`` of level 2
``level3``      clk   533.2, 64.1    80    20   level 3's decision group
``level3cmd0``  clk   541.7, 42.7    19    5    ``command_valid[0]`` of level 3
``level3cmd1``  clk   574.7, 42.7    19    5    ``command_valid[1]`` of level 3
``level3prev``  clk   533.1, 145.4   17    5    ``pre_prev_bucket[1:0]`` of level 3
``config``      clk   504.8, 102.1   84    21   ``snapshot_word[7:0]``, ``clear_counters``
``ahb``         hclk  495.8, 135.7   46    12   the AHB slave's state, request and address
                                                registers
``ingress``     clk   558.9, 90.3    40    10   the ingress unit
``merge``       clk   575.4, 30.1    40    10   the merge unit
=============== ===== ============== ===== ==== ================================================

The spares stage puts a cluster at the mean of its registers and its cells
on the free sites nearest that place. Names are ``spare_<cluster>_<master>_<n>``
(``spare_level2cmd1_and2x2_3``); each input is on a tie net
``spare_<cluster>_low_<n>`` and each output is open. The 60 spare flops
(56 on ``clk``, 4 on ``hclk``) are in the base's scan chains and hang on
the clock trees through one buffer a cluster, ``spare_clock_buffer_<n>``,
which belongs to the tree, not to the pool; a chip-level scan pattern set
must be generated on the base netlist that holds them. The partitions carry
no spare cells, so a change inside a partition needs a new partition
layout, as the repairs after release 1.1 had (run record 27); a partition
spare pool would be a later job.

The ECO revision takes 149 of the spares (level clusters 127, ``config``
10, ``ahb`` 8, ``ingress`` 4) and adds, removes, moves or resizes no cell,
fill included. The three spare ties whose every load was taken
(``spare_level0prev_low_5``, ``spare_level1prev_low_5``,
``spare_level3cmd0_low_5``) keep their nets with their outputs alone on
them. The sign-off ``frozen`` check of the ECO configuration reads no
change in ports, pins, pin order, outline, clock tree or ``base_layers``,
and counts 0 cells added, removed, moved or resized (run 31). ``make
layer-diff`` compares the two GDS files (run 31): the top cell places the
same 824,091 cells in both; 1,677 via placements are only in the base and
4,088 only in the ECO revision (``VIA12`` to ``VIA67``); and the top cell's
own shapes, with its via cells flattened in, differ on M1 to M7 and V1 to
V6 only (XOR 0.4 um2 on M1; 10.9, 23.0, 39.4, 43.7, 38.4 and 55.8 um2 on M2
to M7; 0.3 to 0.6 um2 on each via layer), with V7, M8, M9 and every cell
unchanged. The two revisions therefore differ in the masks of M1 to M7 and
V1 to V6, and chip integration can take the ECO as those masks on the
base's others.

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

The tables count every instance of the routed databases of run 30 by kind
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
synthesized logic            11,336
resized cells                3,161
hold buffers                 2,643
clock tree buffers           370
clock-gate copies            173
clock-gate enable buffers    56
port buffers                 320
timing repair cells          4,355
slew and load buffers        33
tie cells                    160
placed cells                 22,607
taps                         2,373
fill                         152,694
============================ =========

Top (``lancetfish_pre``), base revision:

============================ =========
Kind                         Instances
============================ =========
partitions                   8
synthesized logic            46,175
resized cells                6,856
bus repeaters                2,004
hold buffers                 3,912
clock tree buffers           673
port buffers                 210
timing repair cells          21,405
slew and load buffers        6,736
spare cells                  750
tie cells                    281
placed cells                 89,002
taps                         11,632
fill                         723,449
============================ =========

Placed cells are all standard cells but taps and fill. Over all levels
that is 8 x 22,607 + 89,002 = 269,858 placed cells, against 8 x 15,365 +
54,407 = 177,327 synthesized ones, buffers and ties aside. The flow keeps
53,031 synthesized cells of the top and adds 35,971, of which 21,405 are
cells of timing repair. The clock tree buffers of the top include the
eight that hang the spare flops on the clock and the eight delay cells in
front of partitions' clock pins (two each for ``u_bank_l1_w1``,
``u_bank_l2_w0``, ``u_bank_l2_w1`` and ``u_bank_l3_w1``; specification,
Clock structure), and its
tie cells the 193 ties of the spare pool. The clock-gate enable buffers of the partition
drive the enable pins of its clock gates and their copies. The bus
repeaters are the 2,004 that the floorplan plans (specification, Buses
over the partitions): 334 for each level-2 partition and 668 for each
level-3 partition, all still ``BUFx4`` and locked in place.
