# The 125 MHz grade: the compact derivative (flow/schist_ttm_compact) with the core clock at 8.0 ns, in
# the same slot, on the same kit update. The period comes from the grade's constraints; everything not
# set here is the compact derivative's, read from its own setup.
set fast_dir [file dirname [file normalize [info script]]]
source [file join $fast_dir .. schist_ttm_compact setup.tcl]
