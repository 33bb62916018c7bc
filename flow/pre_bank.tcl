# pre_bank layout settings
set shape bank

set extra_lefs {}
set extra_libs {}
set extra_layer_rc {}
set signal_layers M2-M5
set signal_wire_layers {}

# Core at 53% of cells and macros, as wide as the SRAM row plus a logic strip at the pins
set start_utilization 0.53
set core_margin 1.08
set logic_strip 21.6
set least_height 100

# Three facing SRAM pairs in one row along the east edge
set sram_master fakeram_256x128
set sram_channel 9.0
set sram_halo 0.54

# Pins on the west edge, which faces the hub for the way-1 copies
set pin_edge left
set pin_layer M4

# The channels are filled to at most this share, to leave room for hold buffers at the SRAM inputs
set channel_density 60

# M1 and M2 rails, and M5 straps that are also the supply pins
set power_pin_layer M5
set strap_pitch 10.8

# Scan
set scan_chains {clk {0 1}}

# Placement
set place_density 0.62
