# The level's floorplan is the grade's, built with the level's settings.
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_fast floorplan.tcl]
