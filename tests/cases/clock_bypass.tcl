# One flop clocked straight from the clock port, ahead of the tree
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm CLK] connect $root
puts "fault: [$inst getName] clocked from the port"
