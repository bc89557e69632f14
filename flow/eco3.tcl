source flow/libs.tcl
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
source flow/eco3_edits.tcl

# the changed nets lose their wires, and are routed anew in a session of their own
set changed [eco3_edit]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set names [open $::env(ECO3_OUT)/changed.txt w]
puts $names [join [lmap net $changed {$net getName}] \n]
close $names
puts "eco3: [llength $changed] nets routed anew"

write_db $::env(ECO3_OUT)/patched.odb
write_def $::env(ECO3_OUT)/patched.def
