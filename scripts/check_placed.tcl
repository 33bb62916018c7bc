# Placement, macros and supplies of a placed level

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failed 0

proc verdict {problems pass_text fail_text} {
    if {[llength $problems]} {
        puts "FAIL $fail_text: [llength $problems], [lrange $problems 0 4]"
        incr ::failed
    } else {
        puts "PASS $pass_text"
    }
}

# Standard cells legal
set placement_errors {}
if {[catch {check_placement -verbose} message]} { lappend placement_errors $message }
verdict $placement_errors "placement legal" "illegal placement"

# Macros placed inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set problems {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend problems "$name unplaced" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "$name off the manufacturing grid" }
    if {($y - [$core yMin]) % $row_height} { lappend problems "$name off the rows" }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict $problems "[llength $macros] macros placed in the core, on the grid, apart" "illegal macros"

# Supply nets exist and carry the grid
set problems {}
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend problems "no net $name"
    } elseif {[$net getSigType] ne $type || [llength [$net getSWires]] == 0} {
        lappend problems "$name not a $type net with a grid"
    }
}
verdict $problems "VDD and VSS carry the grid" "supply nets"

# Every supply pin of every instance on its rail
set problems {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict $problems "$pins supply pins on VDD and VSS" "supply pins off their rail"

exit [expr {$failed > 0}]
