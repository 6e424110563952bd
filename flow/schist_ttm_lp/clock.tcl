# The level's clock trees are the grade's, built with the level's settings.
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_fast clock.tcl]
