Runs
====

One row per run that decided something. Setup and hold slack are at the slow
corner (SS, 0.63 V, 100 C) in mode ``func``, with 5% derates, 10% on the SRAMs
and the specification's uncertainty; before the clock tree they use ideal
clocks. Cell counts leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 01
     - pre_bank
     - synthesis, SLOTS 8
     - -
     - -
     - -
     - -
     - -
     - 24,564
     - 11,773
     - :doc:`01-first-synthesis`
   * - 01
     - lancetfish_pre
     - synthesis, SLOTS 8
     - -63
     - -1,810
     - -
     - -
     - -
     - 55,110
     - 7,615
     - :doc:`01-first-synthesis`
   * - 02
     - pre_bank
     - detailed placement, SLOTS 8
     - +77
     - 0
     - +23
     - -
     - -
     - 29,141
     - 13,039
     - :doc:`02-first-placement`
   * - 02
     - lancetfish_pre
     - detailed placement, SLOTS 8
     - +39 (hclk), +119 (clk)
     - 0
     - +35
     - -
     - -
     - 72,921
     - 199,268 (core)
     - :doc:`02-first-placement`
   * - 03
     - pre_bank
     - synthesis, SLOTS 4
     - -
     - -
     - -
     - -
     - -
     - 13,860
     - 6,251
     - :doc:`01-first-synthesis`
   * - 04
     - pre_bank
     - routed, whole sign-off run
     - +77
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 19,325
     - 12,925 (die)
     - :doc:`04-partition-signoff`
   * - 05
     - lancetfish_pre
     - routed, whole sign-off run
     - -84
     - -1,966
     - +4.3 (FF)
     - 0
     - 0
     - 156,137 (all levels)
     - 138,897 (die)
     - :doc:`05-top-signoff`
   * - 06
     - pre_bank
     - routed, whole sign-off run
     - +65.5
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 19,695
     - 12,925 (die)
     - :doc:`06-partition-supply-grid`
   * - 07
     - lancetfish_pre
     - global route, dense M7
     - -
     - -
     - -
     - 5,822
     - -
     - -
     - -
     - :doc:`07-top-rebuild`
   * - 07
     - lancetfish_pre
     - routed, before the ECO (``top_t1``)
     - -28.6
     - -28.6
     - +12.8 (FF)
     - 0
     - -
     - 161,823 (all levels)
     - 140,071 (die)
     - :doc:`07-top-rebuild`
   * - 07
     - lancetfish_pre
     - routed ECO, whole sign-off run
     - +18.6
     - 0
     - +12.8 (FF)
     - 0
     - 1,991
     - 161,823 (all levels)
     - 140,071 (die)
     - :doc:`07-top-rebuild`
   * - 08
     - lancetfish_pre
     - routed ECO (wide M2 to M7 but M4), whole sign-off run
     - +17.9
     - 0
     - +12.8 (FF)
     - 0
     - 1,991
     - 161,823 (all levels)
     - 140,071 (die)
     - :doc:`08-top-signoff`
   * - 09
     - both
     - synthesis at 4, 5 and 6 slots
     - -
     - -
     - -
     - -
     - -
     - 160,618, 181,301 and 204,294 (all levels)
     - -
     - :doc:`09-five-slots`
   * - 09
     - pre_bank
     - routed, two SRAM rows and a band (rejected)
     - -202 (flow)
     - -
     - -
     - 0
     - 24 (router)
     - -
     - 18,010 (core)
     - :doc:`09-five-slots`
   * - 09
     - pre_bank
     - routed, key pair east and row at mid-height, layout checks only
       (``bank_layout``)
     - +21.0
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - 26,386
     - 19,261 (die)
     - :doc:`09-five-slots`
   * - 10
     - pre_bank
     - routed, whole sign-off run from a fresh clone
     - +21.0
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - 26,386
     - 19,261 (die)
     - :doc:`10-five-slot-signoff`
   * - 10
     - lancetfish_pre
     - routed ECO, whole sign-off run from a fresh clone
     - +15.1
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 182,506 (all levels)
     - 194,545 (die)
     - :doc:`10-five-slot-signoff`
   * - 11
     - pre_bank
     - routed clock ECO, whole sign-off run from a fresh clone: SIGNOFF PASS
     - +20.9
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - 26,432
     - 19,261 (die)
     - :doc:`11-clock-eco-signoff`
   * - 11
     - lancetfish_pre
     - routed ECO, whole sign-off run from a fresh clone: SIGNOFF PASS
     - +15.8
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 182,506 (all levels)
     - 194,545 (die)
     - :doc:`11-clock-eco-signoff`
   * - 12
     - both
     - run 11 repeated from a fresh clone; flat timing budgets its ports from the top's own flops: both levels SIGNOFF PASS, flat timing passes
     - +20.9 / +15.8
     - 0
     - +0.7 / +12.4 (FF)
     - 0
     - 0
     - 182,506 (all levels)
     - 194,545 (die)
     - :doc:`12-flat-timing-budgets`
   * - 13
     - both
     - trial of the clock trees: partition gates copied, top's partition clock pins balanced; partition sign-off 26 passed (record failed on the changed figures), own clock checks pass
     - +70.9 / -
     - 0
     - +10.0 (FF) / -
     - 0
     - 0
     - 23,349 (partition, placed)
     - 19,261 (partition die)
     - :doc:`13-clock-targets`
   * - 14
     - pre_bank
     - new clock trees, whole sign-off run from a fresh clone: SIGNOFF PASS
     - +70.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 23,349
     - 19,261 (die)
     - :doc:`14-clock-targets-signoff`
   * - 14
     - lancetfish_pre
     - new clock trees, whole sign-off run from a fresh clone: SIGNOFF PASS, own checks 12 of 12
     - +40.6
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 182,506 (all levels)
     - 194,545 (die)
     - :doc:`14-clock-targets-signoff`
   * - 15
     - pre_bank
     - whole sign-off under the new locked limits, stopped: coverage build killed for want of memory
     - +70.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 23,349
     - 19,261 (die)
     - :doc:`15-locked-die-area`
   * - 16
     - lancetfish_pre (ECO)
     - ECO trials on the routed base; sign-off of the last: frozen, electrical, slack, clocks pass
     - +40.6
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 114 added, 0 moved
     - 194,545 (die)
     - :doc:`16-functional-eco`
   * - 17
     - both, both revisions
     - make signoff for the release in a fresh clone: sign-off refused ``--release`` with ``--record``; own checks 12 of 12 on each revision
     - +19.2 (flat)
     - 0
     - +6.5 (flat, FF)
     - 0
     - 0
     - -
     - -
     - :doc:`17-release-candidate`
   * - 18
     - lancetfish_pre (ECO)
     - ECO sign-off: whole run killed for want of memory during drc after 27 checks passed; drc and levels then pass alone, goals in an earlier run; no figures recorded
     - +40.6
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 114 added, 0 moved
     - 194,545 (die)
     - :doc:`18-eco-signoff`
   * - 19
     - pre_bank
     - release run: SIGNOFF PASS (29 checks)
     - +70.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 23,349
     - 19,261 (die)
     - :doc:`19-release-runs`
   * - 19
     - lancetfish_pre
     - release run killed for want of memory after 18 checks passed; lock, size, placement and die-area goal pass in a short run
     - +40.6
     - 0
     - +14.1 (FF)
     - 0
     - -
     - 54,026 (synthesized)
     - 194,545 (die)
     - :doc:`19-release-runs`
   * - 20
     - lancetfish_pre_eco
     - figures recorded (8 checks, --only); whole run killed for want of memory at 15 cores
     - +40.6
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 54,172 (synthesized)
     - 194,545 (die)
     - :doc:`20-eco-record`
   * - 21
     - pre_bank
     - release 1.0, make signoff --release from a fresh clone: SIGNOFF PASS (29 checks)
     - +70.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 23,349
     - 19,261 (die)
     - :doc:`21-release`
   * - 21
     - lancetfish_pre
     - release 1.0: SIGNOFF PASS (30 checks)
     - +40.6
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 85,766
     - 194,545 (die)
     - :doc:`21-release`
   * - 21
     - lancetfish_pre_eco
     - release 1.0: SIGNOFF PASS (31 checks)
     - +40.6
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 85,876
     - 194,545 (die)
     - :doc:`21-release`
   * - 22
     - lancetfish_pre_eco
     - hand-planted faults in the ECO logic, ECO bench: 6 of 7 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`22-eco-hand-faults`
   * - 23
     - lancetfish_pre
     - base 1.1 with the spare pool: SIGNOFF PASS (29 checks), recorded
     - +33.2
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 89,293
     - 194,545 (die)
     - :doc:`23-spare-pool`
   * - 24
     - pre_bank
     - rebuilt on a new machine: SIGNOFF PASS (29 checks)
     - +70.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 23,349
     - 19,261 (die)
     - :doc:`23-spare-pool`
   * - 24
     - lancetfish_pre_eco
     - metal-only insert hold, 136 spares: SIGNOFF PASS (30 checks), recorded
     - +33.3
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 89,293
     - 194,545 (die)
     - :doc:`23-spare-pool`
   * - 25
     - pre_bank
     - rebuilt, byte for byte the partition of 1.0: SIGNOFF PASS (29 checks)
     - +70.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 23,349
     - 19,261 (die)
     - :doc:`25-clock-tree`
   * - 25
     - lancetfish_pre
     - base 1.1, spare flops off the tree build, 20 pool clusters: SIGNOFF PASS (29 checks), recorded
     - +38.2
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 86,883
     - 194,545 (die)
     - :doc:`25-clock-tree`
   * - 25
     - lancetfish_pre_eco
     - metal-only insert hold, 136 spares, 0 cells removed: SIGNOFF PASS (30 checks), recorded
     - +38.3
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 86,883
     - 194,545 (die)
     - :doc:`25-clock-tree`
   * - 26
     - pre_bank
     - release run from a clean checkout: SIGNOFF PASS (29 checks)
     - +70.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 23,349
     - 19,261 (die)
     - :doc:`26-release`
   * - 26
     - lancetfish_pre
     - release run: SIGNOFF PASS (30 checks)
     - +38.2
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 86,883
     - 194,545 (die)
     - :doc:`26-release`
   * - 26
     - lancetfish_pre_eco
     - release run: SIGNOFF PASS (31 checks)
     - +38.3
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 86,883
     - 194,545 (die)
     - :doc:`26-release`
   * - 27
     - pre_bank
     - repaired RTL, whole sign-off: FAIL (mutants 24 of 30)
     - +38.3
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 22,607
     - 19,261 (die)
     - :doc:`27-rtl-repairs`
   * - 27
     - lancetfish_pre
     - repaired RTL, whole sign-off: FAIL (levels only)
     - +0.9
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 91,622
     - 194,545 (die)
     - :doc:`27-rtl-repairs`
   * - 27
     - lancetfish_pre_eco
     - repaired RTL, partial sign-off: FAIL (setup)
     - -1.5
     - -1.5
     - -
     - 0
     - -
     - 91,622
     - 194,545 (die)
     - :doc:`27-rtl-repairs`
   * - 28
     - pre_bank
     - whole sign-off, ``--record``: SIGNOFF PASS (28 checks)
     - +38.3
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 22,607
     - 19,261 (die)
     - :doc:`28-repairs-signoff`
   * - 28
     - lancetfish_pre
     - whole sign-off, ``--record``: SIGNOFF PASS (29 checks)
     - +11.4
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 91,622
     - 194,545 (die)
     - :doc:`28-repairs-signoff`
   * - 28
     - lancetfish_pre_eco
     - whole sign-off, ``--record``: SIGNOFF PASS (30 checks)
     - +5.7
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 91,622
     - 194,545 (die)
     - :doc:`28-repairs-signoff`
   * - 29
     - pre_bank
     - whole sign-off, ``--record``: SIGNOFF PASS (28 checks)
     - +38.3
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 22,607
     - 19,261 (die)
     - :doc:`29-stash-ageing`
   * - 29
     - lancetfish_pre
     - stash ageing, whole sign-off, ``--record``: SIGNOFF PASS (29 checks)
     - +3.0
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 93,428
     - 194,545 (die)
     - :doc:`29-stash-ageing`
   * - 29
     - lancetfish_pre_eco
     - stash ageing, partial sign-off: FAIL (setup, slew)
     - -19.9
     - -37.5
     - +8.0 (FF)
     - 0
     - -
     - 93,428
     - 194,545 (die)
     - :doc:`29-stash-ageing`
   * - 30
     - pre_bank
     - whole sign-off, ``--record``: SIGNOFF PASS (28 checks)
     - +38.3
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 22,607
     - 19,261 (die)
     - :doc:`30-snapshot-bound`
   * - 30
     - lancetfish_pre
     - snapshot bound, whole sign-off, ``--record``: SIGNOFF PASS (29 checks)
     - +67.7
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 89,002
     - 194,545 (die)
     - :doc:`30-snapshot-bound`
   * - 30
     - lancetfish_pre_eco
     - insert hold on the new base, whole sign-off, ``--record``: SIGNOFF FAIL (equiv, rtl: 4 registers)
     - +59.9
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 89,002
     - 194,545 (die)
     - :doc:`30-snapshot-bound`
   * - 31
     - pre_bank
     - rebuilt from an empty build folder, whole sign-off, ``--record``: SIGNOFF PASS (28 checks)
     - +38.3
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 22,607
     - 19,261 (die)
     - :doc:`31-capture-gated-status`
   * - 31
     - lancetfish_pre
     - rebuilt from an empty build folder, whole sign-off, ``--record``: SIGNOFF PASS (29 checks)
     - +67.7
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 89,002
     - 194,545 (die)
     - :doc:`31-capture-gated-status`
   * - 31
     - lancetfish_pre_eco
     - insert hold with capture-gated ``STATUS`` terms, whole sign-off, ``--record``: SIGNOFF PASS (30 checks)
     - +59.6
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 89,002
     - 194,545 (die)
     - :doc:`31-capture-gated-status`
