# pre_bank layout settings
set shape bank

set extra_lefs {}
set extra_libs {}
set extra_layer_rc {}
set signal_layers M2-M5
set signal_wire_layers {}

# Core at 53% of cells and macros (Partition floorplan in the specification)
set start_utilization 0.53
set core_margin 2.16

# Five SRAMs in three columns of two rows. Column A faces the logic strip, columns B and C
# face each other across a channel, as the key pair of the four-slot floorplan did: a
# channel of 9 um there left 969 nets to cross its mouths on 646 tracks in global routing,
# so it is 18 um wide. Over the SRAMs only M5 is free, so the channel's nets reach the
# strip through the band between the rows on M2 and M4. A band of 11 um gave 476 tracks
# for 844 nets in global routing, so it is twice that.
set sram_master fakeram_256x128
set sram_channel 18.0
set sram_band 21.6
set sram_halo 0.54
set logic_strip 18.0

# Pins on the west edge, which faces the hub for the way-1 copies
set pin_edge left
set pin_layer M4

# The channel is filled to at most this share, to leave room for hold buffers at the SRAM inputs
set channel_density 60

# M1 and M2 rails, and M5 straps that are also the supply pins. The top's drop analysis
# draws the partition's current at the middle of each strap, so the straps are dense and wide.
set power_pin_layer M5
set strap_pitch 5.4
set strap_width 0.216

# Scan
set scan_chains {clk {0 1}}

# Placement
set place_density 0.55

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
