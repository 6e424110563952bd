# The grade's figures at a placed stage are the compact derivative's, read against the grade's constraints.
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_compact placement_figures.tcl]
