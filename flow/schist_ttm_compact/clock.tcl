# The clock trees are release 1.0's: the register tree, then the SRAM clock pins on a branch of their own.
source [file join [file dirname [file normalize [info script]]] .. schist_ttm clock.tcl]
