# Netlist of a stage database, less the ports that DROP_PORTS names

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Scan outputs go, so that an equivalence check can compare the functional ports alone
foreach pattern [expr {[info exists ::env(DROP_PORTS)] ? $::env(DROP_PORTS) : ""}] {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# Taps and end caps have no function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        lappend physical $master
    }
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
