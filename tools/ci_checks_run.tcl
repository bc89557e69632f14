# under --no-guess the run ends on its own closing checks; legal placement and whole rails come after detailed placement
check_run clocked
source flow/ci_checks.tcl
