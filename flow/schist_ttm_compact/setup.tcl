# The compact derivative: release 1.0's design in the chip's 2200 x 1100 um slot, laid out on the
# kit's late release from the start. Everything not set here is release 1.0's (flow/schist_ttm) and
# the kit update's (eco/setup.tcl, which sources it).
set compact_dir [file dirname [file normalize [info script]]]
source [file join $compact_dir .. .. eco setup.tcl]

# Kit update from the start: the withdrawn cells are barred from synthesis and every layout stage
# (eco/setup.tcl adds them to the cells that may not be used), and wires take the update's
# capacitance. Estimates get the update through wire_capacitance_update on top of the corner
# spread, and extraction takes the update's nominal rules, which the flow spreads by corner.
set wire_capacitance_update $update_capacitance_scale
set placement_wire_values 1
set extraction_rules $update_extraction_rules
set views_rules [dict create slow $eco_build_dir/kit/rcx_patterns_update_max.rules \
    typical $eco_build_dir/kit/rcx_patterns_update_nom.rules fast $eco_build_dir/kit/rcx_patterns_update_min.rules]

# outline: the chip's slot, 2:1
set die_area {0 0 2200.0 1100.0}
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    set die_area $::env(DIE_AREA)
}
# Without the drive-1 XOR cells the taggers' 48-bit sums are built from NAND, NOR and AOI gates, and
# synthesis searches longer for the faster form.
set synthesis_effort high

# starting utilization that the slot gives, at the floorplan (specification, Compact derivative)
set target_utilization 0.705

# macro rows and channels (specification, Compact derivative, Floorplan)
set macro_halo 10.0
set pair_band_height 150.0
set channel_widths {84.0 50.0 50.0}
set min_channel_width 39.5
set west_width_target 66.0
set tag_strip_width 225.0
set channel_max_density 10
set strip_corner_size 80.0
set strip_corner_density 30

# placement at the slot's density
set place_density 0.72

# supply sources that sign-off reads, written from the power grid by flow/lib/power_sources.py
set power_sources_file power_sources.toml
