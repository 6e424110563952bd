# The grade's clock trees are the compact derivative's (release 1.0's), built with the grade's settings.
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_compact clock.tcl]
