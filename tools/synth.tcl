set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/$design/setup.tcl

set_thread_count $::env(THREADS)

foreach lib $liberty_files {
    read_liberty $lib
}
read_lef -tech $tech_lef
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port

# registers stay one to one with the source for the gate-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach dir $::env(RTL_INCLUDES) {
    read_rtl -include $dir
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# nets that a design keeps whole, so that no logic is merged across them
if {[info exists kept_nets]} {
    set_dont_touch [get_nets $kept_nets]
}

# instantiated clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]

if {$::env(SDC_FILE) ne ""} {
    read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
}

# a design may ask for more search where its logic is deep
set effort {}
if {[info exists synthesis_effort]} {
    set effort [list -effort $synthesis_effort]
}
synthesize {*}$effort -stages $build_dir/synth_stages
write_netlist $build_dir/1_synth.v

report_cell_usage > $build_dir/reports/1_synth.rpt
report_design_area >> $build_dir/reports/1_synth.rpt
if {$::env(SDC_FILE) ne ""} {
    report_worst_slack -max -digits 3 >> $build_dir/reports/1_synth.rpt
    report_tns -max -digits 3 >> $build_dir/reports/1_synth.rpt
}
