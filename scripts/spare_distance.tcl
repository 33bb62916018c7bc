# Distance and setup slack of each spare that the ECO took, on the ECO's routed database
# with its extracted wires, at the corner that CORNER names: the spare's distance from the
# place its gate wanted (the ECO's table of spares used), the farthest pin on its output
# net, and the worst slack through its output. Writes TABLE and a summary line.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set ::clock_tree_built 1
read_db $::env(STAGE_DB)
read_sdc $sdc_func
source $platform/setRC.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set used [open $::env(SPARES_USED)]
set rows {}
gets $used header
while {[gets $used line] >= 0} {
    if {[llength $line] != 6 || ![string match spare_* [lindex $line 1]]} continue
    lassign $line function spare master x y away
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        puts "FAIL spare_distance: no instance $spare"
        exit 1
    }
    set output [expr {[string match SDFH* $master] ? "QN" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    lassign [$inst getLocation] spare_x spare_y
    set farthest 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {(abs($pin_x - $spare_x) + abs($pin_y - $spare_y)) / double($dbu)}]
        if {$distance > $farthest} { set farthest $distance }
    }
    set slack [get_property [get_pins $spare/$output] slack_max]
    lappend rows [list $function $spare $away $farthest $slack]
}
close $used
if {[llength $rows] == 0} {
    puts "FAIL spare_distance: no spare read from $::env(SPARES_USED)"
    exit 1
}
set table [open $::env(TABLE) w]
puts $table [format "%-40s %-30s %9s %11s %10s" function spare "away um" "farthest um" "slack ps"]
set worst_away 0
set worst_slack 1e9
foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row function spare away farthest slack
    puts $table [format "%-40s %-30s %9.2f %11.2f %10.1f" $function $spare $away $farthest $slack]
    if {$away > $worst_away} { set worst_away $away }
    if {$slack < $worst_slack} { set worst_slack $slack }
}
close $table
puts [format "spare_distance: %d spares, farthest %.2f um from its place, worst setup slack through a spare %.1f ps (%s)" \
    [llength $rows] $worst_away $worst_slack $corner]
