source $::env(AFU_SCRIPTS)/scan_stitch.tcl
source $::env(AFU_SCRIPTS)/place_checks.tcl
