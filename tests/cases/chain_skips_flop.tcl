# Chain 0 bypasses its first flop, which is then in no chain
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set first {}
for {set depth 0} {$depth < 8 && $first eq ""} {incr depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
    }
    # Through the port buffer
    if {$first eq ""} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        foreach out [$buffer getITerms] {
            if {[$out isOutputSignal]} { set net [$out getNet] }
        }
    }
}
set next_net [[$first findITerm QN] getNet]
foreach iterm [$next_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { $iterm connect $net }
}
[$first findITerm SI] disconnect
puts "fault: [$first getName] left out of chain 0"
