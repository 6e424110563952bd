source $::env(FLOW_DIR)/lib/common.tcl
source eco/setup.tcl
start_report eco
read_kit {slow fast}
read_db $frozen_database
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_design_limits
}
set_mode func

# Estimated wires get the update's capacitance through the corner scale, which is exact here
# because signal wires use Metal1 to Metal5 alone. Extraction takes the update's own rules.
set extraction_spread $corner_capacitance_scale
set corner_capacitance_scale [dict map {corner scale} $extraction_spread {expr {$scale * $update_capacitance_scale}}]
set_wire_values
set corner_capacitance_scale $extraction_spread
set extraction_rules $update_extraction_rules

# frozen layout under the update
read_extracted_parasitics
report_scenes "frozen layout at the update's capacitance"
report_limits
set withdrawn_count [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $withdrawn_cells} {
        dict incr withdrawn_count $master
    }
}
report "withdrawn cells in the frozen layout: $withdrawn_count"

remove_fillers
set frozen_places [dict create]
foreach inst [$block getInsts] {
    dict set frozen_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# withdrawn gates replaced in place
set replaced_names {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $replacements $master]} {
        continue
    }
    set recipe [dict get $replacements $master]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set input_a [[$inst findITerm A] getNet]
    set input_b [[$inst findITerm B] getNet]
    set output [[$inst findITerm [dict get $recipe output]] getNet]
    odb::dbInst_destroy $inst

    set tag [string trim $name _]
    set middle [odb::dbNet_create $block eco_${tag}_middle]
    lassign [dict get $recipe second] second_master pin_a pin_b pin_c pin_y
    set second [odb::dbInst_create $block [$db findMaster $second_master] $name]
    $second setOrient $orient
    $second setLocation $x $y
    $second setPlacementStatus PLACED
    [$second findITerm $pin_a] connect $input_a
    [$second findITerm $pin_b] connect $input_b
    [$second findITerm $pin_c] connect $middle
    [$second findITerm $pin_y] connect $output

    lassign [dict get $recipe first] first_master pin_a pin_b pin_y
    set first [odb::dbInst_create $block [$db findMaster $first_master] eco_${tag}_gate]
    $first setOrient $orient
    $first setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
    $first setPlacementStatus PLACED
    [$first findITerm $pin_a] connect $input_a
    [$first findITerm $pin_b] connect $input_b
    [$first findITerm $pin_y] connect $middle
    lappend replaced_names $name
}
global_connect
set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $withdrawn_cells} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "withdrawn cells without a replacement: [lrange $left 0 9]"
}
report "[llength $replaced_names] withdrawn gates replaced"

# Repair at the update's capacitance adds buffers only. Every cell of the frozen layout and every
# replacing gate is kept as it is, because a cell that grows no longer fits its place.
set_dont_touch [get_cells *]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# Only new and resized cells may move: every other placed cell is locked for legalization, and the
# replacing gates keep the withdrawn cells' places.
proc legalize {fixed} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $fixed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set fixed [dict create]
dict for {name place} $frozen_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ([[$inst getMaster] getName] eq [lindex $place 2] || $name in $replaced_names)} {
        dict set fixed $name 1
    }
}
legalize $fixed
check_placement -verbose

# changed cells and their nets
set added {}
set resized {}
set moved {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_places $name]} {
        lassign [dict get $frozen_places $name] x y master
        set is_moved [expr {[list {*}[$inst getLocation]] ne [list $x $y]}]
        set is_resized [expr {[[$inst getMaster] getName] ne $master}]
        if {$is_moved} {
            lappend moved $name
        }
        if {$is_resized && $name ni $replaced_names} {
            lappend resized $name
        }
        if {!$is_moved && !$is_resized} {
            continue
        }
    } else {
        lappend added $name
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set removed {}
dict for {name place} $frozen_places {
    if {[$block findInst $name] eq "NULL" && $name ni $replaced_names} {
        lappend removed $name
    }
}
report "cells added [llength $added], resized [llength $resized], moved [llength $moved], removed [llength $removed]"
set file [open $build_dir/reports/eco_changed_cells.txt w]
foreach {kind names} [list replaced $replaced_names added $added resized $resized moved $moved removed $removed] {
    foreach name $names {
        puts $file "$kind $name"
    }
}
close $file

# frozen cells that moved or went, for the sign-off's frozen check
set file [open $build_dir/frozen.toml w]
puts $file "\[frozen\]"
puts $file "except = \[[join [lmap name [concat $moved $removed] {format {"%s"} $name}] {, }]\]"
close $file

# route the changed nets again
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
report "[dict size $changed_nets] nets routed again"
global_route -end_incremental
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_end_iter $route_iterations -verbose 1]
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt {*}$route_options

# rerouted long nets can break the antenna rule again
for {set round 1} {$round <= 3 && [antenna_violations] > 0} {incr round} {
    set fixed [dict create]
    foreach inst [$block getInsts] {
        dict set fixed [$inst getName] 1
    }
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    legalize $fixed
    detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt {*}$route_options
}
report "router violations: [router_violations]"
report "antenna violations: [antenna_violations]"

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
report_utilization

save_stage final
write_verilog $build_dir/final.v

read_extracted_parasitics
report_scenes "ECO layout at the update's capacitance"
report_limits
report_clock_tree
close $report
