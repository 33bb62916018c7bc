# One two-input AND becomes an OR of the same drive
set db [ord::get_db]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^AND2(x\d+_ASAP7_75t_\w+)$} $name -> tail]} break
}
$inst swapMaster [$db findMaster OR2$tail]
puts "fault: [$inst getName] is now [[$inst getMaster] getName]"
