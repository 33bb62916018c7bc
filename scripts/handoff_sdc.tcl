# Hand-off SDC of one mode: the constraints with their procedure calls resolved, or the check of such a copy

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)
set sdc $::env(SDC)
set mode $::env(MODE)

# Worst slack at this corner (ps), with the parasitics read again, since the timer keeps the
# wire models from before a set_load in the constraints
proc worst_slacks {} {
    read_spef $::env(SPEF)
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

if {[info exists ::env(OUT_SDC)]} {
    # Original constraints, on the built trees as at sign-off
    set ::clock_tree_built 1
    set before [info procs ::*]
    uplevel #0 [list source $sdc]
    set resolvers {}
    foreach name [info procs ::*] {
        if {$name ni $before} { lappend resolvers [string trimleft $name :] }
    }
    set_propagated_clock [all_clocks]
    lassign [worst_slacks] setup hold
    puts [format "note: %s %s with %s: setup %.3f ps, hold %.3f ps" $mode $corner [file tail $sdc] $setup $hold]

    set file [open $sdc]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file

    # Procedure file and calls out, their results in
    set values {}
    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s} $line]} {
            lappend text "# Clocks timed on their built trees" "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[(\S+)\s[^\]]*\]\s*$} $line -> variable command] && $command in $resolvers} {
            set words {}
            foreach word [set ::$variable] {
                if {[regexp {^_[0-9a-f]+_p_(Pin|Clock)$} $word -> type]} {
                    set query [expr {$type eq "Pin" ? "get_pins" : "get_clocks"}]
                    set name [get_full_name $word]
                    if {[llength [$query -quiet $name]] != 1} {
                        puts "FAIL $mode: $name of \$$variable is not found again by name"
                        exit 1
                    }
                    lappend words "\[$query {$name}\]"
                } else {
                    lappend words $word
                }
            }
            dict set values $variable [join $words]
            puts "note: \$$variable is [join $words]"
            continue
        }
        dict for {variable words} $values {
            set line [regsub -all "(\\{\\*\\})?\\\$$variable\\M" $line [string map {\\ \\\\ & \\&} $words]]
        }
        lappend text $line
    }
    # Names in braces may hold a dollar sign of their own
    set left {}
    foreach line $text {
        set bare [regsub -all {\{[^{}]*\}} $line {}]
        if {[regexp [join [list {\$} {^\s*source\s} {*}$resolvers] |] $bare]} { lappend left $line }
    }
    if {[llength $left]} {
        puts "FAIL $mode: [llength $left] lines still call a procedure or read a variable: [lindex $left 0]"
        exit 1
    }

    set header [format "# %s %s, resolved at %s from %s, %s and %s, commit %s" $level $mode $corner \
        $::env(STAGE_DB) $::env(SPEF) $sdc $::env(COMMIT)]
    set file [open $::env(OUT_SDC) w]
    puts $file [join [list $header {*}$text] "\n"]
    close $file
    set file [open $::env(FIGURES) w]
    puts $file [list $setup $hold]
    close $file
    exit 0
}

# The copy alone, in a session that knows no procedure and propagates no clock. The
# timer's messages are kept, so that a name that matches nothing fails the check.
utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]
if {$status} {
    puts "FAIL $mode: [file tail $sdc] does not read: $message"
    exit 1
}
set warnings [regexp -all -inline -line {^\[WARNING .*$} $messages]
lassign [worst_slacks] setup hold
set file [open $::env(FIGURES)]
lassign [read $file] original_setup original_hold
close $file
set summary [format "%s %s, %s against the original: setup %.3f / %.3f ps, hold %.3f / %.3f ps" $mode $corner \
    [file tail $sdc] $setup $original_setup $hold $original_hold]
set failed 0
if {[llength $warnings]} {
    puts "FAIL $mode: [llength $warnings] warnings while reading [file tail $sdc]: [lindex $warnings 0]"
    incr failed
}
if {abs($setup - $original_setup) > 0.5 || abs($hold - $original_hold) > 0.5} {
    puts "FAIL $summary, more than 0.5 ps apart"
    incr failed
} elseif {$failed} {
    puts "note: $summary"
} else {
    puts "PASS $summary"
}
exit [expr {$failed > 0}]
