# Bank outline, from the synthesized area at the start utilization and the aspect that the strip needs
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {sqrt($core_area * $bank_aspect)}]
set core_width [expr {$core_area / $core_height}]

# The SRAM row leaves logic west of it and in bands north and south of it
set row_width [expr {3 * $sram_width + $sram_channel + $sram_gap}]
if {$core_width < $row_width + $logic_strip || $core_height < $sram_height + $logic_band} {
    error [format "bank outline %.1f x %.1f um leaves too little logic beside the SRAM row" $core_width $core_height]
}
set macro_halo_x $sram_halo
set macro_halo_y $sram_halo
