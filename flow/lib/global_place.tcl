source $::env(FLOW_DIR)/lib/common.tcl
start_report 3_1_global_place
open_stage $::env(PLACE_INPUT)

# The placer's timing takes the technology's layer values, or the flow's corner-scaled ones where
# the design asks for them.
if {[info exists placement_wire_values]} {
    set_wire_values
} else {
    set_routing_layers -signal [join $signal_layers -]
    set_wire_rc -signal -layers $signal_rc_layers
    set_wire_rc -clock -layers $clock_rc_layers
    set_dont_use $dont_use_cells
}

# the placer weights nets by timing but leaves the netlist as synthesized
set placer_options [list -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0]
if {$::env(SDC_FILE) ne ""} {
    read_constraints $::env(SDC_FILE)
    lappend placer_options -timing_driven
} else {
    report "no constraints, so placement is not timing-driven"
}

tee -variable placer_log [list global_placement {*}$placer_options]
if {![regexp {Final overflow: *([0-9.]+)} $placer_log -> overflow]} {
    error "no overflow in the placer's output"
}
report "density overflow $overflow"
report_utilization
check_macros

if {$::env(SDC_FILE) ne ""} {
    report_placed_timing
}

save_stage 3_1_global_place
close $report
