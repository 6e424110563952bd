source $::env(FLOW_DIR)/lib/common.tcl
start_report 5_route
open_stage 5_2_route

# plain fill cells only, as the decap cells break the Metal1 spacing rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
report_utilization

save_stage 5_route
close $report
