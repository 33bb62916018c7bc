# Instances of a level by kind. Each instance must fall in exactly one kind, so that a
# cell that no rule names, or that two rules name, fails the count instead of going astray.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Synthesized cells and their masters, under the names that the database gives them
set synthesized [dict create]
set synthesized_buffers 0
if {[catch {open $::env(SYNTH_NETLIST)} file]} {
    puts "FAIL no synthesized netlist: $file"
    exit 1
}
while {[gets $file line] >= 0} {
    if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\($} $line -> master name]} continue
    dict set synthesized [string map {[ \\[ ] \\]} $name] $master
    if {[regexp {^(BUF|TIE)} $master]} { incr synthesized_buffers }
}
close $file
if {[dict size $synthesized] == 0} {
    puts "FAIL no cells in $::env(SYNTH_NETLIST)"
    exit 1
}

# Kinds by master
set master_kinds {
    partitions              {pre_bank}
    SRAMs                   {fakeram_*}
    taps                    {TAPCELL_*}
    fill                    {FILLER*}
    decap                   {DECAP*}
    "tie cells"             {TIEHI* TIELO*}
}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# Kinds of logic cells by instance name
set name_kinds {
    "bus repeaters"         {^repeater_l[0-9]+_w[0-9]+_[0-9]+$}
    "hold buffers"          {^hold[0-9]+$}
    "clock tree buffers"    {^clkbuf_.+$ ^sram_clock_buffer_[0-9]+$ ^spare_clock_buffer_[0-9]+$ ^clock_delay_[0-9_]+$
                             ^partition_clock_delay_u_bank_l[0-9]_w[0-9]_[0-9]+$}
    "clock-gate copies"     {^clone_[0-9]+_.+$}
    "clock-gate enable buffers" {^clkgate_enable[0-9]+$}
    "port buffers"          {^input[0-9]+$ ^output[0-9]+$ ^port_buffer[0-9]+$}
    "timing repair cells"   {^rebuffer[0-9]+$ ^remap[0-9]+$}
    "slew and load buffers" {^load_slew[0-9]+$ ^max_length[0-9]+$ ^wire[0-9]+$}
    "spare cells"           {^spare_[a-z0-9]+_[a-z0-9]+x[0-9p]+_[0-9]+$}
}

set order [concat {partitions SRAMs} {"synthesized logic" "resized cells"} \
    [dict keys $name_kinds] {"tie cells" taps fill decap "other physical cells"}]
set counts [dict create]
foreach kind $order { dict set counts $kind 0 }

# Kinds of every instance
set unmatched {}
set doubled {}
set repeaters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set found {}

    dict for {kind patterns} $master_kinds {
        foreach pattern $patterns {
            if {[string match $pattern $master_name]} { lappend found $kind; break }
        }
    }
    set physical [expr {[$master getType] in $physical_types}]
    if {$physical && [llength $found] == 0} { lappend found "other physical cells" }

    if {!$physical && [$master getType] eq "CORE" && [llength $found] == 0} {
        if {[dict exists $synthesized $name]} {
            # A scan flop replaces its synthesized flop of the same drive and Vt
            set was [dict get $synthesized $name]
            regsub {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $was {SDFHx\1_ASAP7_75t_\2} twin
            lappend found [expr {$master_name in [list $was $twin] ? "synthesized logic" : "resized cells"}]
        }
        dict for {kind patterns} $name_kinds {
            foreach pattern $patterns {
                if {[regexp $pattern $name]} { lappend found $kind; break }
            }
        }
    }

    if {[llength $found] == 0} {
        lappend unmatched "$name ($master_name)"
        continue
    }
    if {[llength $found] > 1} {
        lappend doubled "$name ($master_name: [join $found {, }])"
        continue
    }
    dict incr counts [lindex $found 0]
    if {[regexp {^repeater_(l\d+_w\d+)_} $name -> partition]} { dict incr repeaters $partition }
}

# Table
puts [format "  %-28s %9s" kind instances]
set placed 0
foreach kind $order {
    set count [dict get $counts $kind]
    puts [format "  %-28s %9d" $kind $count]
    if {$kind ni {partitions SRAMs taps fill decap "other physical cells"}} { incr placed $count }
}
puts [format "  %-28s %9d" "placed cells" $placed]
puts [format "  %-28s %9d" "all instances" [llength [$block getInsts]]]
puts "  bus repeaters by partition: [lsort -stride 2 $repeaters]"
puts "  synthesized netlist: [dict size $synthesized] cells, [expr {[dict size $synthesized] - $synthesized_buffers}] without buffers and ties"

if {[llength $unmatched] || [llength $doubled]} {
    if {[llength $unmatched]} {
        puts "FAIL [llength $unmatched] of [llength [$block getInsts]] instances in no kind: [lrange $unmatched 0 4]"
    }
    if {[llength $doubled]} {
        puts "FAIL [llength $doubled] of [llength [$block getInsts]] instances in more than one kind: [lrange $doubled 0 4]"
    }
    exit 1
}
puts "PASS every one of [llength [$block getInsts]] instances in exactly one kind, $placed placed cells"
