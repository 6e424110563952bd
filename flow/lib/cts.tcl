source $::env(FLOW_DIR)/lib/common.tcl
start_report 4_1_cts
open_stage 3_2_resize {slow fast}

set_wire_values
read_constraints $::env(SDC_FILE)
set_design_limits
estimate_parasitics -placement

source $flow_dir/$design/clock.tcl

set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_tree
report_limits
report_utilization

save_stage 4_1_cts
close $report
