source [file join [file dirname [info script]] .. gse_tile views.tcl]
