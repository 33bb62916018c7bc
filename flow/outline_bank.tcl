# Bank outline, from the synthesized area at the start utilization. The SRAMs stand in two
# rows, at the north and south edges, with a band between them, so the height follows from
# the SRAM height and the width from the area.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {2 * $sram_height + $sram_band}]
set core_width [expr {$core_area / $core_height}]

# Three SRAM columns and the channel leave the logic strip on the west side
set logic_width [expr {$core_width - 3 * $sram_width - $sram_channel}]
if {$logic_width < $logic_strip} {
    error [format "bank outline %.1f x %.1f um leaves a logic strip of %.1f um" $core_width $core_height $logic_width]
}
set macro_halo_x $sram_halo
set macro_halo_y $sram_halo
