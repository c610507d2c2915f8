# Before the final report: upper metal resistances, then the ECO stage
source [file join [file dirname [info script]] upper_rc.tcl]
source [file join [file dirname [info script]] eco.tcl]
