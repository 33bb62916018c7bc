# Chain 0 bypasses its first flop, which is then in no chain
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set first {}
for {set depth 0} {$depth < 64 && $first eq ""} {incr depth} {
    set load {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
        set load [$iterm getInst]
    }
    # Through the port, hold and repair buffers
    if {$first eq ""} {
        foreach out [$load getITerms] {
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
