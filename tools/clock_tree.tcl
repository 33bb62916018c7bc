# Options of laypnr's tree builder (clock_tree_synthesis) for each level, sourced by the
# clock tree stage, which adds them to the options that it gives every level.
#
# pre_bank: four of five flops sit behind clock gates, up to 128 behind one gate, spread
# over the partition. Built without timing, the gated branches spread over 132 ps at SS and
# the free ones over 45 (placement estimates on run 12's placed partition), and the gates
# reached their clock 390 ps before the last register (CTS-0927). -clone_clock_gates copies
# a gate for each cluster of its flops, so that gated branches are balanced like the rest:
# 36 ps over all flops and 482 ps of insertion, against 142 and 703 ps. The tree is timed
# with no skew on purpose (-useful_skew 0, -may_skew 0): timed with skew to spend, it spent
# 100 to 350 ps on data paths, which hold repair paid for with thousands of buffers.
#
# lancetfish_pre: built without timing, for the same reason.
set cts_options [dict get {
    pre_bank {-useful_skew 0 -may_skew 0 -clone_clock_gates}
    lancetfish_pre {-no_timing}
} $level]
