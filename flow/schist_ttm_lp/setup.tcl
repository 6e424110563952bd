# The low-power level: the 125 MHz grade's slot, kit update, period and settings, on the RTL with
# the level's clock gates (specification, section Low-power level).
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_fast setup.tcl]
