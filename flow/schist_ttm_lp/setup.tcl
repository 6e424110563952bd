# The low-power level: the 125 MHz grade's slot, kit update, period and settings, on the RTL with
# the level's clock gates (specification, section Low-power level).
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_fast setup.tcl]

# The level's 89 further gates put their trees into the lookup row's mouths, where the double-spaced
# upper nets of the gated trees overflowed Metal2 (run lp-1). Only each tree's root net keeps the
# rule, and every tree starts from a buf_8, since a gated tree's sinks sit within a few clusters.
set clock_ndr root_only
set clock_root_buffer sg13g2_buf_8
