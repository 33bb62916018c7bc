# The first hold buffer takes a name that no kind of the cell count knows
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} break
}
set old_name [$inst getName]
$inst rename spare_buffer
puts "fault: $old_name renamed [$inst getName]"
