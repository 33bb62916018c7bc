# Every DFFHQN becomes the SDFH of the same drive and Vt

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net, made if synthesis left the port unread
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|ASYNC)} $master_name]} { lappend left [$inst getName] }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    # Nets by pin, then the new cell in the same place
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    # SI stays open until the chains are stitched after placement
    [$scan findITerm SE] connect $scan_en
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}

# Every clock gate opens while shifting, so that chains pass through gated flops.
# Synthesis ties the SE pin of inferred gates low, and a tie cell left without loads goes.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set old [$se getNet]
    if {$old eq $scan_en} continue
    $se disconnect
    $se connect $scan_en
    if {$old ne "NULL"} { lappend ties $old }
    incr gates
}
set removed 0
foreach net [lsort -unique $ties] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst; incr removed }
    }
    odb::dbNet_destroy $net
}
puts "scan swap: $gates clock gates moved to scan_en, $removed tie cells removed"

puts "scan swap: $swapped flops swapped"
if {[llength $left]} {
    puts "scan swap: [llength $left] flops without a scan twin: [lrange $left 0 9]"
}
global_connect

save_stage 3_scan_swap
