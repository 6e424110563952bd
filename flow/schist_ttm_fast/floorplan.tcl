# The grade's floorplan is the compact derivative's, built with the grade's settings.
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_compact floorplan.tcl]
