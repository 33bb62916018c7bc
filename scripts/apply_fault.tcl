# A stage database with one of the fault cases applied, for the checks to reject

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FAULT)
file mkdir [file dirname $::env(FAULT_DB)]
write_db $::env(FAULT_DB)
