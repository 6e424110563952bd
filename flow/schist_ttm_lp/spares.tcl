# The level's spares are the compact derivative's, on the same floorplan.
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_compact spares.tcl]
