# Shape of a built clock tree, for the tree stage's log: buffers per level, leaf nets and
# their loads, the depth and arrival of each kind of sink (the top's own flops, spare
# flops, clock gates, partition clock pins) and the buffer chain to the latest and the
# earliest sink. Arrivals are the timer's at the time of the call (rise, max).
#
# tree_report BLOCK CLOCK_PORT: walks from the port's net through buffers, inverters and
# clock gates, and prints lines that start with "tree:".

proc tree_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return partition }
    if {[string match spare_* [$inst getName]]} { return spare }
    if {[string match ICG* $master]} { return gate }
    return flop
}

proc tree_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return 0.0 }
    return [get_property $pin arrival_max_rise]
}

proc tree_report {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "tree: no port $port"
        return
    }
    # Breadth first: each entry is a net, its level and the chain of buffers above it
    set queue [list [list [$bterm getNet] 0 {}]]
    set buffers_at {}
    set sinks {}
    set leaves {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level chain
        set loads 0
        set register_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            incr loads
            if {[regexp {^(BUF|INV|HB)} $master]} {
                dict incr buffers_at [expr {$level + 1}]
                set out {}
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set out [$other getNet] }
                }
                if {$out ne ""} { lappend queue [list $out [expr {$level + 1}] [concat $chain [list $iterm]]] }
                continue
            }
            set kind [tree_kind $inst]
            if {$kind eq "gate"} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set out [[$inst findITerm GCLK] getNet]
                lappend sinks [list gate $level [tree_arrival $iterm] $iterm $chain]
                if {$out ne "NULL"} { lappend queue [list $out [expr {$level + 1}] [concat $chain [list $iterm]]] }
                continue
            }
            if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
                lappend sinks [list $kind $level [tree_arrival $iterm] $iterm $chain]
                incr register_loads
            }
        }
        if {$register_loads} { lappend leaves [list [$net getName] $level $loads $register_loads] }
    }

    set levels [lsort -integer [dict keys $buffers_at]]
    set line "tree: $port buffers by level:"
    foreach level $levels { append line " $level:[dict get $buffers_at $level]" }
    puts $line
    set counts {}
    foreach leaf $leaves { dict lappend counts [lindex $leaf 3] [lindex $leaf 0] }
    set line "tree: $port leaf nets [llength $leaves], registers per leaf:"
    foreach count [lsort -integer [dict keys $counts]] { append line " $count:[llength [dict get $counts $count]]" }
    puts $line

    # By kind: count, depth range and arrival range and mean
    foreach kind {flop spare gate partition} {
        set depths {}
        set arrivals {}
        foreach sink $sinks {
            if {[lindex $sink 0] ne $kind} continue
            lappend depths [lindex $sink 1]
            lappend arrivals [lindex $sink 2]
        }
        if {![llength $depths]} continue
        set histogram {}
        foreach depth $depths { dict incr histogram $depth }
        set line [format "tree: %s %-9s %5d sinks, arrival %.1f to %.1f ps (mean %.1f), depth" $port $kind \
            [llength $depths] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
        foreach depth [lsort -integer [dict keys $histogram]] { append line " $depth:[dict get $histogram $depth]" }
        puts $line
    }

    # Spare flops: their leaf nets and who else sits on them
    set spare_leaves {}
    foreach sink $sinks {
        if {[lindex $sink 0] ne "spare"} continue
        dict lappend spare_leaves [[[lindex $sink 3] getNet] getName] [lindex $sink 1]
    }
    foreach net [dict keys $spare_leaves] {
        set others 0
        foreach iterm [[$block findNet $net] getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[tree_kind [$iterm getInst]] ne "spare"} { incr others }
        }
        puts [format "tree: %s spare leaf %s at depth %s: %d spare flop(s), %d other load(s)" $port $net \
            [lindex [dict get $spare_leaves $net] 0] [llength [dict get $spare_leaves $net]] $others]
    }

    # The buffer chains to the latest and the earliest of the top's own flops
    set flops [lsort -real -index 2 [lsearch -all -inline -index 0 $sinks flop]]
    set dbu [$block getDbUnitsPerMicron]
    foreach {which sink} [list earliest [lindex $flops 0] latest [lindex $flops end]] {
        if {$sink eq ""} continue
        lassign $sink kind level arrival iterm chain
        puts [format "tree: %s %s flop %s at %.1f ps, depth %d; chain:" $port $which [[$iterm getInst] getName] $arrival $level]
        foreach step $chain {
            set inst [$step getInst]
            lassign [$inst getLocation] x y
            set out {}
            foreach other [$inst getITerms] { if {[$other isOutputSignal]} { set out [$other getNet] } }
            set fanout [expr {$out eq "" ? 0 : [llength [$out getITerms]] - 1}]
            puts [format "tree:    %-40s %-20s (%.1f, %.1f) in %.1f ps, fanout %d" [$inst getName] \
                [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                [tree_arrival $step] $fanout]
        }
    }
}
