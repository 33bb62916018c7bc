# lancetfish_pre layout settings
set shape strip

# The placed partition, as a macro
set bank_dir $project_dir/build/flow/pre_bank
set bank_master pre_bank
set extra_lefs [list $bank_dir/pre_bank.lef]
set extra_libs [list $bank_dir/pre_bank_@CORNER@.lib]

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values
# and M7's capacitance
set extra_layer_rc {M8 8.4e-3 1.47030E-01 M9 8.9e-3 1.47030E-01}
set signal_layers M2-M7

# Buses between the hub and the partitions run over them on M6 and M7, so wires are estimated there
set signal_wire_layers {M6 M7}

# Strip of AHB region, way-0 partitions, hub and way-1 partitions. The hub starts at 40%,
# because at 50% the clock tree, 3,500 hold buffers and repair filled its rows and global
# route repair was taken back for want of room (RSZ-9988).
set start_utilization 0.40
set core_margin 2.16
# Channels of 8.64 um keep rows between the partitions, for repeaters on the long nets
set bank_channel 8.64
set bank_margin_y 0
set ahb_patterns {u_ahb_slave.* u_hreset_sync.*}
set ahb_least_width 16.2
# AHB and hub widths of the RTL freeze, which later RTL changes keep
set frozen_widths {16.2 106.704}

# Repeaters for the buses of levels 2 and 3, one in each channel that they cross
set repeater_cell BUFx4_ASAP7_75t_R

# Pins on M4 at the west edge and M5 at the north and south
set pin_layer M4

# Scan chains of the top's own flops, since chains 0 to 15 run through the partitions
set scan_chains {clk {16 17 18 19 20 21} hclk {22 23}}

# Placement
set place_density 0.70

# Clock trees. The clk tree is balanced against the partitions' insertion delay, which
# their timing views give, and the hclk tree stays in the AHB region with its flops.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_max_skew 30
set cts_leaf_size 12
# A partition whose flops come later than this after the mean of the top's own (ps) takes
# its clock from the net above its clock pin's buffer. The tree stage's estimates read the
# partitions 18 to 42 ps less late than the routed wires (run 13), so any partition after
# the mean moves; Clock structure in the specification holds them within 56 ps.
set partition_late 0
# A partition whose flops come more than partition_early ps before that mean gets delay
# cells (partition_delay_cell, at most partition_delay_cells of them) in front of its clock
# pin until it stands within partition_aim ps of the mean. The routed wires add 18 to 42
# ps to a partition's place against the mean (run 13; 23 to 29 ps in run 24), but -9 to
# +51 ps in run 29, where one left at -64.9 ps landed at -59.8. The routed ECO stage
# therefore judges the partitions again on the extracted wires, with the same aim.
set partition_early 65
set partition_aim 45
# The routed ECO stage's window (ps either side of the mean): the mean insertion delay
# that the partition's views stage writes reads some 18 to 20 ps less than the own clock
# check's (407.7 against 427.3 ps in run 29), so the window keeps that much inside the 56
set partition_routed_aim 35
set partition_delay_cell BUFx2_ASAP7_75t_R
set partition_delay_cells 6

# Share of tracks held back in global routing, by layer
set routing_adjustment {M2 0.25 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# Repair after detailed routing. Nets of the hub reached 720 ps of slew on their routed wires,
# against a limit of 320.
set routed_repair 1

# Fill after routing, in each threshold flavour, since a filler must match its row's implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Repair margins (ps)
set setup_margin 10

# Wires over the partitions came out up to three times longer when routed than their
# estimates, so slews get a wider margin here
set slew_margin 30
set hold_margin 15

# Margin that the base keeps for the insert hold of the ECO revision, which is made from the
# spare pool by metal changes alone and so can only lengthen the paths it touches
# (specification, Functional ECO: insert hold): its decode loads the snapshot address
# registers' outputs, an OR stands in front of each of STATUS bits 7:4, and an AND stands in
# front of eight registers of every level controller. The repair stages hold those paths to
# these margins (ps) inside their own limits, in the functional constraints' terms: every
# hclk-to-clk crossing, the snapshot address paths under their own bound (STATUS bits 7:4 by
# the status margin), and the level controllers' registers that the insert hold gates.
set eco_reserve_crossing 40
set eco_reserve_status 100
set eco_reserve_level 40
set eco_crossing_limit 1119
# The snapshot address paths' own bound (functional constraints, Clock crossings)
set eco_snapshot_limit 2000
set eco_snapshot_address {u_ahb_slave.snapshot_address*/CLK}
set eco_snapshot_word {u_cfg_clk.snapshot_word*/D}
set eco_status_registers {u_cfg_clk.snapshot_word\[4\]$_DFFE_PP_ u_cfg_clk.snapshot_word\[5\]$_DFFE_PP_
    u_cfg_clk.snapshot_word\[6\]$_DFFE_PP_ u_cfg_clk.snapshot_word\[7\]$_DFFE_PP_}
set eco_level_registers {}
foreach controller {0 1 2 3} {
    foreach register {increment\[4\]$_DFF_P_ increment\[6\]$_DFF_P_ dec_victim$_DFFE_PP_ dec_write_key$_DFFE_PP_
        command_valid\[0\]$_DFF_P_ command_valid\[1\]$_DFF_P_ pre_prev_bucket\[0\]$_DFFE_PP_
        pre_prev_bucket\[1\]$_DFFE_PP_} {
        lappend eco_level_registers "g_level\\\[$controller\\\].u_level_ctrl.$register"
    }
}
