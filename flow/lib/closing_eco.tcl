source $::env(FLOW_DIR)/lib/common.tcl
start_report 5_3_eco
open_stage 5_route {slow fast}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_design_limits
}
set_mode func

# routed layout as extracted
read_extracted_parasitics
report_scenes "routed layout, extracted"
report_limits

remove_fillers
set routed_places [dict create]
foreach inst [$block getInsts] {
    dict set routed_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The repair only adds buffers, so every routed cell keeps its size and place. Cells that were
# dont_touch before, such as spares, keep the mark.
set untouched {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouched $inst
    }
}
set_dont_touch [get_cells *]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}[tool_options repair_design]
unset_dont_touch [get_cells *]
foreach inst $untouched {
    $inst setDoNotTouch 1
}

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

legalize $routed_places
check_placement -verbose

# added and moved cells, and the nets that touch them
set added {}
set moved {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_places $name]} {
        lassign [dict get $routed_places $name] x y master
        if {[list {*}[$inst getLocation]] eq [list $x $y] && [[$inst getMaster] getName] eq $master} {
            continue
        }
        lappend moved $name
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
report "cells added [llength $added], moved or resized [llength $moved]"
set file [open $build_dir/reports/5_3_eco_changed_cells.txt w]
foreach {kind names} [list added $added moved $moved] {
    foreach name $names {
        puts $file "$kind $name"
    }
}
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
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt {*}$route_options

# rerouted nets can break the antenna rule again
for {set round 1} {$round <= 3 && [antenna_violations] > 0} {incr round} {
    set fixed [dict create]
    foreach inst [$block getInsts] {
        dict set fixed [$inst getName] 1
    }
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    legalize $fixed
    detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt {*}$route_options
}
report "router violations: [router_violations]"
report "antenna violations: [antenna_violations]"

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
report_utilization

save_stage 5_3_eco
close $report
