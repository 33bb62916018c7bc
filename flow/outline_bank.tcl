# Bank outline, from the synthesized area at the start utilization and the aspect that the strip needs
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {sqrt($core_area * $bank_aspect)}]
set core_width [expr {$core_area / $core_height}]
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
}

# Two key SRAMs stand one above the other at the east edge, and the row of three west of
# them needs its two channels
set row_width [expr {4 * $sram_width + 2 * $sram_channel}]
if {$core_width < $row_width || $core_height < 2 * $sram_height + 0.5} {
    error [format "bank outline %.1f x %.1f um is too small for the SRAMs" $core_width $core_height]
}
set macro_halo_x $sram_halo
set macro_halo_y $sram_halo
