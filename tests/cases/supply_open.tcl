# One flop loses its VDD pin
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm VDD] disconnect
puts "fault: [$inst getName]/VDD left open"
