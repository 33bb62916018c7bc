# One two-input OR that drives an SRAM input pin becomes an AND of the same drive.
# The SRAMs are compared at their pins, so the proof has to find this difference
# there with the registers still paired.
set db [ord::get_db]
set chosen ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^OR2(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> tail]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
        if {[$sink getIoType] eq "INPUT" && [[[$sink getInst] getMaster] getType] eq "BLOCK"} {
            set chosen $inst
            set pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
    }
    if {$chosen ne ""} break
}
if {$chosen eq ""} { error "fault: no OR2 drives an SRAM pin" }
$chosen swapMaster [$db findMaster AND2$tail]
puts "fault: [$chosen getName] (drives $pin) is now [[$chosen getMaster] getName]"
