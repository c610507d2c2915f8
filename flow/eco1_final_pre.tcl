# Release 1.1 before the final report: upper metal resistances, the
# functional ECO, then the ECO timing stage that 1.0 already runs
source [file join [file dirname [info script]] upper_rc.tcl]
source [file join [file dirname [info script]] eco1_function.tcl]
source [file join [file dirname [info script]] eco.tcl]
