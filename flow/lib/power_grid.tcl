source $::env(FLOW_DIR)/lib/common.tcl
start_report 2_3_power_grid
open_stage 2_2_scan

# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, ring and straps running north to south
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]
add_pdn_connect -grid core -layers $ring_layers

# macros: the supply pins run upright on Metal4, so Metal5 crosses them
define_pdn_grid -name macros -macro -cells [list $hist_master $lut_master] -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers [list Metal5 $supply_pin_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

check_supplies

save_stage 2_3_power_grid
close $report
