# Feed points for the drop analysis: for each rail, points 50 um apart on its M9 straps,
# which stand for the bump array. Written as TOML lines for the [power] sources of the top.

source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing 50.0

set file [open $out_dir/reports/power_sources.toml w]
foreach rail {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
    }
    set points {}
    set next_x -1e9
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x bottom top
        if {$x < $next_x} continue
        set next_x [expr {$x + $spacing}]
        for {set y [expr {$bottom + $spacing / 2}]} {$y < $top} {set y [expr {$y + $spacing}]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    puts $file "sources.$rail = \[[join $points {, }]\]"
    puts "power sources: $rail has [llength $points] points on [llength $straps] M9 straps"
}
close $file
