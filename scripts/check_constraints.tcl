# One mode's SDC on a placed level

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(STAGE_DB)
set sdc $::env(SDC)
read_sdc $sdc
set failed 0

# Every pattern of every object query matches something
set file [open $sdc]
set text [read $file]
close $file
set queries [regexp -all -inline {\[(get_(?:ports|pins|cells|nets|clocks|lib_cells)\s[^\]]*)\]} $text]
set empty {}
foreach {whole query} $queries {
    set command [lindex $query 0]
    set options {}
    set patterns {}
    set words [lrange $query 1 end]
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $words [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {[llength [$command -quiet {*}$options $pattern]] == 0} { lappend empty "$command $pattern" }
    }
}
if {[llength $empty]} {
    puts "FAIL [file tail $sdc]: [llength $empty] patterns match nothing: [lrange $empty 0 4]"
    incr failed
} else {
    puts "PASS [file tail $sdc]: every pattern of [expr {[llength $queries] / 2}] queries matches"
}

# Unconstrained endpoints, missing port delays, unclocked registers, loops
file mkdir $::env(CHECK_DIR)
set report $::env(CHECK_DIR)/check_setup_[file rootname [file tail $sdc]].txt
check_setup -verbose > $report
set file [open $report]
set lines [split [string trim [read $file]] "\n"]
close $file
set headlines [lsearch -all -inline -not -glob $lines " *"]
if {[llength $headlines]} {
    puts "FAIL [file tail $sdc]: [join $headlines { }]"
    incr failed
} else {
    puts "PASS [file tail $sdc]: every endpoint constrained, every register clocked"
}

exit [expr {$failed > 0}]
