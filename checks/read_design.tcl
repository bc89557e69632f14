source flow/libs.tcl
if {[file extension $::env(CHECK_DESIGN)] eq ".def"} {
    read_def $::env(CHECK_DESIGN)
} else {
    read_db $::env(CHECK_DESIGN)
}
