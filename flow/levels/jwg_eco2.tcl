source [file join [file dirname [info script]] jwg.tcl]
