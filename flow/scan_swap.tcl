set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# plain flops to their scan twins; the synchronizers' kit flops stay out of the chains
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN(x[0-9])_} [[$inst getMaster] getName]] && ![string match *u_sync_* [$inst getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
}
puts "scan: [llength $flops] flops swapped"

# no other register may stay off the chains
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master] && ![string match *u_sync_* [$inst getName]]} {
        error "scan: $master [$inst getName] has no scan twin"
    }
}
