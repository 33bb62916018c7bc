Run 17: make signoff for the release, refused with --record
===========================================================

``make signoff SIGNOFF_FLAGS="--release --record"`` ran with eight threads
in a fresh clone of commit 53be465, beside the locked files, so that
``lock`` applies. The build folder held the base's flow stages of both
levels, copied from this checkout's own build, which make found up to date
by content (their inputs are those of run 14). Everything of the ECO
revision was built from empty: the patched sources, the patched RTL
synthesized again, the ECO script on the base's routed top, its GDS and its
timing views.

The ECO stage came out as in run 16 (114 cells added, four buffers taken
over by the ``STATUS`` gates, setup +19.2 ps and hold +13.8 ps in the
flow's own timing), and its DEF is byte for byte the one built in the
working checkout.

The sign-off command refused every configuration::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the figures are recorded in a run of their own (run 18) and the release
runs follow (run 19). The own checks ran on both revisions and passed 12 of
12 each:

=================================== ======================= =======================
Own check                           Base                    ECO revision
=================================== ======================= =======================
scan shift (top, partition)         24, 2 chains            24, 2 chains, 16 new flops
control outputs after reset         known                   known
SLVT share                          12.3%                   12.3%
``clk`` insertion, skew (top)       764.6 to 823.7, 59.1 ps 764.9 to 824.6, 59.7 ps
partitions against the top's mean   -23.1 to +29.8 ps       -23.4 to +29.4 ps
flat timing, func SS setup, hold    +19.2, +27.8 ps         +19.2, +27.8 ps
flat timing, func FF hold           +6.5 ps                 +6.5 ps
=================================== ======================= =======================

The ECO revision's own checks found the base's floorplan database missing
in its flow folder at first, which the ECO stage now copies (commit
f5ccf6b); in this run both halves passed.
