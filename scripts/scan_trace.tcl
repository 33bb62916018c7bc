# Scan chain tracing on a database

# Repair may also use the clock inverters (CKINVDC) on data nets
proc passes_through {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }
proc inverts {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock port behind a clock pin, back through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        if {[$driver findITerm $pin] eq "NULL"} break
        set net [[$driver findITerm $pin] getNet]
    }
    return {}
}

# Scan inputs and scan ports that a net reaches through buffers and inverters,
# as {kind pin inversions}. A partition's scan input counts as a scan input.
proc scan_sinks {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $iterm $inversions]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list partition $iterm $inversions]
        } elseif {[passes_through $inst] && [[output_of $inst] getNet] ne "NULL"} {
            lappend found {*}[scan_sinks [[output_of $inst] getNet] [expr {$inversions + [inverts $inst]}]]
        }
    }
    return $found
}

# One chain from scan_in[chain] to scan_out[chain], as a dict of its length,
# inversions, flops, clock domains and problems. Partition chains come from
# partition_chains, a dict of {length inversions} by chain index.
proc trace_chain {block chain {partition_chains {}}} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set result [dict create length 0 inversions 0 flops {} domains {} problems {}]
    set inversions 0
    while 1 {
        set sinks [scan_sinks $net $inversions]
        if {[llength $sinks] != 1} {
            dict lappend result problems "chain $chain forks or stops after [dict get $result length] flops"
            break
        }
        lassign [lindex $sinks 0] kind what inversions
        if {$kind eq "port"} {
            if {$what ne "scan_out\[$chain\]"} { dict lappend result problems "chain $chain ends on $what" }
            break
        }
        set inst [$what getInst]
        if {$kind eq "partition"} {
            regexp {\[(\d+)\]} [[$what getMTerm] getName] -> index
            lassign [dict get $partition_chains $index] length inner
            dict incr result length $length
            incr inversions $inner
            dict set result domains [clock_root [$inst findITerm clk]] 1
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            continue
        }
        if {![string match SDF* [[$inst getMaster] getName]]} { dict lappend result problems "chain $chain through [$inst getName]" }
        if {[$inst getName] in [dict get $result flops]} {
            dict lappend result problems "chain $chain passes [$inst getName] twice"
            break
        }
        dict lappend result flops [$inst getName]
        dict incr result length
        dict set result domains [clock_root [$inst findITerm CLK]] 1
        set net [[$inst findITerm QN] getNet]
        incr inversions
    }
    dict set result inversions $inversions
    return $result
}
