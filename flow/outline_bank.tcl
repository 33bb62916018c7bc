# Bank outline, with the width from the SRAM row and the height from the area
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set sram_count [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] $sram_master]]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set row_width [expr {$sram_count / 2 * $pair_width}]

set core_width [expr {$logic_strip + $row_width}]
set core_height [expr {max($least_height, ($cell_area + $macro_area) / $start_utilization / $core_width)}]
set macro_halo_x $sram_halo
set macro_halo_y $sram_halo
