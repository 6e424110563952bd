# The level's figures at a placed stage are the grade's, read against the same constraints.
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_fast placement_figures.tcl]
