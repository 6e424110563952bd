source $::env(FLOW_DIR)/lib/common.tcl
start_report 4_cts
open_stage 4_1_cts {slow fast}

# Port budgets count from the mean clock arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_modes
set_wire_values
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_design_limits
}
set_mode func
estimate_parasitics -placement
report_scenes "after the tree"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin
set area_before_hold [area_of cell]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report [format "hold repair added %.0f um2 of cells" [expr {[area_of cell] - $area_before_hold}]]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_scenes "after repair"
report_clock_tree
report_limits
report_utilization

save_stage 4_cts
close $report
