source [file join [file dirname [info script]] jwg4.tcl]
