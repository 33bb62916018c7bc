# The flop behind hreadyout feeds back its own output, so it never leaves X
set net [[$block findBTerm hreadyout] getNet]
for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[string match SDF* [[$driver getMaster] getName]]} break
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
}
set feedback [[$driver findITerm QN] getNet]
[$driver findITerm D] connect $feedback
puts "fault: [$driver getName] holds its own output"
