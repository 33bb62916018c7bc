# Feed points for the drop analysis, standing for the bump array. Each rail has a bump
# every 50 um in both directions, the VSS array offset from the VDD one by half a pitch
# both ways. A bump is a 16 um pad, which joins every M9 strap of its rail that it
# covers, so each strap under it gets points across the pad's height.
# Written as TOML lines for the [power] sources of the top.

source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set bump_pitch 50.0
set pad_size 16.0
set pad_points 5

set file [open $out_dir/reports/power_sources.toml w]
foreach rail {VDD VSS} offset {0.0 0.5} {
    set straps {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
    }

    # Bump centres, with the array centred on the die
    set columns [expr {int(floor($die_width / $bump_pitch))}]
    set rows [expr {int(floor($die_height / $bump_pitch))}]
    if {$rows < 1} { set rows 1 }
    set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2 + ($offset - 0.5) * $bump_pitch}]
    set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2 + ($offset - 0.5) * $bump_pitch / 2}]
    if {$rows == 1} { set y0 [expr {$die_height / 2}] }

    set points {}
    set bumps 0
    for {set column 0} {$column <= $columns} {incr column} {
        set bump_x [expr {$x0 + $column * $bump_pitch}]
        if {$bump_x - $pad_size / 2 < 0 || $bump_x + $pad_size / 2 > $die_width} continue
        for {set row 0} {$row < $rows} {incr row} {
            set bump_y [expr {$y0 + $row * $bump_pitch}]
            set covered 0
            foreach strap $straps {
                lassign $strap x bottom top
                if {abs($x - $bump_x) > $pad_size / 2} continue
                for {set point 0} {$point < $pad_points} {incr point} {
                    set y [expr {$bump_y - $pad_size / 2 + ($point + 0.5) * $pad_size / $pad_points}]
                    if {$y <= $bottom || $y >= $top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                    set covered 1
                }
            }
            incr bumps $covered
        }
    }
    if {![llength $points]} { error "no feed points for $rail" }
    puts $file "sources.$rail = \[[join $points {, }]\]"
    puts "power sources: $rail has $bumps bumps and [llength $points] points on [llength $straps] M9 straps"
}
close $file
