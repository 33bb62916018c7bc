# Scan stitch by placement, one clock domain a chain

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]

proc driver_of {net} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    return {}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of [$iterm getNet]] kind what
        if {$kind eq "port"} { return $what }
        if {$kind ne "inst"} { return {} }
        set master [[$what getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$what findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$what findITerm A]
        } else {
            return {}
        }
    }
    return {}
}

# Scan flops by clock domain
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    dict lappend flops $root $inst
    dict set domain_of [$inst getName] $root
}
foreach root [dict keys $flops] {
    puts "scan stitch: [llength [dict get $flops $root]] flops on clock '$root'"
    if {![dict exists $scan_chains $root]} { error "scan stitch: no chains for clock '$root'" }
}

# A first stage has a flop of another domain or a port in its data cone,
# found through the reset and enable gates in front of D
proc first_stage {inst} {
    set own [dict get $::domain_of [$inst getName]]
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    while {[llength $nets] && [dict size $seen] < 64} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        lassign [driver_of $net] kind what
        if {$kind eq "port"} { return 1 }
        if {$kind ne "inst"} continue
        if {[dict exists $::domain_of [$what getName]]} {
            if {[dict get $::domain_of [$what getName]] ne $own} { return 1 }
            continue
        }
        if {[[$what getMaster] isBlock]} continue
        foreach iterm [$what getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    return 0
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The constant that synthesis drove scan_out with, through ties and buffers, loses its last
# load when the port moves to a chain. It goes, since a net left behind under the port's
# name reads as a second driver of the port in the written netlist.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} return
        set next "NULL"
        if {$driver ne ""} {
            if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} return
            set input [$driver findITerm A]
            if {$input ne "NULL"} { set next [$input getNet] }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

dict for {root chains} $scan_chains {
    # Columns by x, one share of the flops for each chain
    set sorted [lsort -integer -index 0 [lmap inst [dict get $flops $root] {
        lassign [$inst getLocation] x y
        list $x $y $inst
    }]]
    set count [llength $chains]
    set total [llength $sorted]
    for {set chain_index 0} {$chain_index < $count} {incr chain_index} {
        set chain [lindex $chains $chain_index]
        set share [lrange $sorted [expr {$chain_index * $total / $count}] [expr {($chain_index + 1) * $total / $count - 1}]]

        # Snake through bands of 10 um
        set order {}
        set bands {}
        foreach item $share {
            lassign $item x y inst
            dict lappend bands [expr {$y / $band}] $item
        }
        set upward 1
        foreach key [lsort -integer [dict keys $bands]] {
            set row [lsort -integer -index 0 [dict get $bands $key]]
            if {!$upward} { set row [lreverse $row] }
            foreach item $row { lappend order [lindex $item 2] }
            set upward [expr {!$upward}]
        }

        # A first stage never ends a chain
        for {set last [expr {[llength $order] - 1}]} {$last > 0 && [first_stage [lindex $order $last]]} {incr last -1} {}
        if {$last != [llength $order] - 1} {
            set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
        }

        # Wire scan_in, the chain and scan_out. SDFH has only QN, so every stage
        # inverts the shifted data.
        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old [$out_port getNet]
        $out_port disconnect
        $out_port connect $previous
        remove_dead_driver $old
        puts "scan stitch: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
    }
}

save_stage 5_scan_stitch
