source $::env(FLOW_DIR)/lib/common.tcl
start_report 6_final
open_stage $::env(FINAL_INPUT) {slow fast}

check_placement -verbose
check_supplies
report_utilization
report "router violations: [router_violations]"
report "antenna violations: [antenna_violations]"

save_stage 6_final
write_verilog $build_dir/6_final.v

# Timing on extracted parasitics comes after the database is written, because the extraction
# drops the router's patches.
set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_design_limits
}
set_mode func
read_extracted_parasitics
report_scenes "on extracted parasitics"
report_limits
report_clock_tree
close $report
