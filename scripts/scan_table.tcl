# Length and inversions of every scan chain of a level, for the shift testbench

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Chains through the partitions take the partition's own table
set partition_chains {}
if {[info exists ::env(PARTITION_TABLE)]} {
    set file [open $::env(PARTITION_TABLE)]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line chain length inversions
        dict set partition_chains $chain [list $length $inversions]
    }
    close $file
}

set chains [lsort -integer [lmap bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set chain
}]]
set table [open $::env(TABLE) w]
set failed 0
set lengths {}
set parities {}
foreach chain $chains {
    set trace [trace_chain $block $chain $partition_chains]
    if {[llength [dict get $trace problems]]} {
        puts "FAIL [dict get $trace problems]"
        set failed 1
    }
    puts $table "$chain [dict get $trace length] [dict get $trace inversions]"
    lappend lengths [dict get $trace length]
    lappend parities [expr {[dict get $trace inversions] % 2}]
}
close $table

# The same as SystemVerilog constants
set include [open [file rootname $::env(TABLE)].svh w]
puts $include "localparam int CHAINS = [llength $chains];"
puts $include "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit INVERTED \[CHAINS\] = '{[join $parities {, }]};"
close $include
exit $failed
