# The compact derivative's groups, with a line of groups in the rows beside each lookup macro, which
# stand farther than a grid pitch from the south region's and the band's groups.
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_compact spares.tcl]
set spare_beside_lookup row
