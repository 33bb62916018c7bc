# pre_bank layout settings
set shape bank

set extra_lefs {}
set extra_libs {}
set extra_layer_rc {}
set signal_layers M2-M5
set signal_wire_layers {}

# Core at 53% of cells and macros (Partition floorplan in the specification). The core of
# the RTL freeze stays, so that later RTL changes keep the partition's outline and the top's.
set start_utilization 0.53
set core_margin 2.16
set frozen_core {106.110 170.100}

# Height over width follows from a strip of eight partitions, hub and AHB region at about
# 6:1 (Partition floorplan in the specification). Key SRAMs 0 and 1 stand one above the
# other at the east edge, and key SRAM 2 and the two metadata SRAMs form a row at
# mid-height with a channel on each side of the middle one. A channel of 9 um between two
# facing SRAMs left 969 nets to cross its mouths on 646 tracks in global routing in the
# four-slot floorplan, so the channels are 18 um.
set bank_aspect 1.6
set sram_master fakeram_256x128
set sram_channel 18.0
set sram_halo 0.54

# Pins on the west edge, which faces the hub for the way-1 copies
set pin_edge left
set pin_layer M4

# The channels are filled to at most this share, to leave room for hold buffers at the SRAM
# inputs, and bands along the row's edges are left to the wires that leave their mouths
set channel_density 60
set mouth_band 4.32

# M1 and M2 rails, and M5 straps that are also the supply pins. The top's drop analysis
# draws the partition's current at the middle of each strap, so the straps are dense and wide.
set power_pin_layer M5
set strap_pitch 5.4
set strap_width 0.216

# Scan
set scan_chains {clk {0 1}}

# Placement, spread for the wires at the channel mouths
set place_density 0.55
set place_routability 1

# Clock tree, RVT like the flops (ps)
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_max_skew 30
set cts_leaf_size 12

# Share of tracks held back in global routing, by layer. M2 keeps more for pin access.
set routing_adjustment {M2 0.25 M3 0.15 M4 0.15 M5 0.15}

# Repair after detailed routing, for hold on the routed wires (3.6 ps short on two scan
# inputs at FF without it)
set routed_repair 1

# Fill after routing, in each threshold flavour, since a filler must match its row's implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Repair margins (ps). Hold inside a partition reads a few ps worse in flat timing of the top.
set setup_margin 10
set slew_margin 10
set hold_margin 15
