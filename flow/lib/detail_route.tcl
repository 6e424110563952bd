source $::env(FLOW_DIR)/lib/common.tcl
start_report 5_2_route
open_stage 5_1_grt {slow fast}

set ::clock_tree_built 1
read_modes
set_wire_values
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_end_iter $route_iterations -verbose 1
report "router violations: [router_violations]"
report "antenna violations: [antenna_violations]"

save_stage 5_2_route
close $report
