source $::env(FLOW_DIR)/lib/common.tcl
start_report 5_1_grt
open_stage 4_cts {slow fast}

set ::clock_tree_built 1
read_modes
set_wire_values
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_design_limits
}
set_mode func

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log [list global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose]
if {![regexp {\nTotal\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+) /\s+([0-9]+) /\s+([0-9]+)} $route_log -> horizontal vertical overflow]} {
    error "no congestion summary in the global router's output"
}
report "global route overflow $overflow (horizontal $horizontal, vertical $vertical)"

estimate_parasitics -global_routing
report_scenes "on global routes"
report_limits

# repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin
set area_before_hold [area_of cell]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report [format "hold repair added %.0f um2 of cells" [expr {[area_of cell] - $area_before_hold}]]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "after repair on global routes"
report_limits

# antenna diodes on global routes, with margin for the detailed route
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_scenes "after antenna repair"
report_utilization

save_stage 5_1_grt
close $report
