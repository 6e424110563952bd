source $::env(FLOW_DIR)/lib/common.tcl
set stage $::env(FIGURES_STAGE)
start_report placement_figures_$stage
open_stage $stage

set_wire_values
read_constraints $::env(SDC_FILE)
if {[string match 4_* $stage]} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}

# A routed stage is timed on the flow's extracted parasitics, given as FIGURES_SPEF, and has no
# trial route; a placed one is repaired and routed globally first.
set routed [expr {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_spef $::env(FIGURES_SPEF)
} else {
    # the placed netlist is unbuffered, so its slew, load and fanout are repaired first, as the next stage does
    if {![string match 4_* $stage]} {
        set_design_limits
        estimate_parasitics -placement
        repair_design
    }

    # global route of the stage as the flow runs it, with its congestion map
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    tee -variable route_log [list global_route -congestion_report_file $build_dir/reports/placement_figures_${stage}_congestion.rpt -verbose -allow_congestion]
    if {![regexp {\nTotal\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+) /\s+([0-9]+) /\s+([0-9]+)} $route_log -> horizontal vertical overflow]} {
        error "no congestion summary in the global router's output"
    }
    if {![regexp {Total wirelength: ([0-9.]+) um} $route_log -> wirelength]} {
        error "no wire length in the global router's output"
    }
    report "global route overflow $overflow, wire length $wirelength um"
    estimate_parasitics -global_routing
}

proc worst_slack {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no path for $label"
    }
    set path [lindex $paths 0]
    report [format "%-28s %7.3f ns  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# merge registers, the watermark apart
set merge_registers [get_cells -quiet -filter "is_sequential" {g_queue* u_merge*}]
set watermark [get_cells -quiet -filter "is_sequential" {u_merge.watermark_*}]
if {![llength $merge_registers] || ![llength $watermark]} {
    error "no merge or watermark registers found"
}
set loop_registers {}
foreach cell $merge_registers {
    if {![string match u_merge.watermark_* [get_full_name $cell]]} {
        lappend loop_registers $cell
    }
}
report "merge registers [llength $merge_registers], watermark registers [llength $watermark]"

tee -variable text {report_worst_slack -max -digits 3}
report "whole design worst slack [lindex $text end] ns"
tee -variable text {report_tns -digits 3}
report "total negative slack [lindex $text end] ns"
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/placement_figures_${stage}_paths.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $build_dir/reports/placement_figures_${stage}_paths.rpt
worst_slack "tag outputs" -to [get_ports {tag_valid tag_flag tag_channel* tag_time*}]
worst_slack "tag_ready" -from [get_ports tag_ready]
worst_slack "queue and tree loop" -from $loop_registers -to $loop_registers
worst_slack "watermark fan-out" -from $watermark

worst_slack "tagger clock-gate enables" -to [get_pins -of_objects [get_cells -filter "ref_name == $clock_gate_cell" g_tagger*] -filter "name == GATE"]
worst_slack "SRAM read data" -from [concat [get_cells -filter "ref_name == $hist_master" *] [get_cells -filter "ref_name == $lut_master" *]]
worst_slack "SRAM inputs" -to [concat [get_cells -filter "ref_name == $hist_master" *] [get_cells -filter "ref_name == $lut_master" *]]
worst_slack "pair band to taggers" -from [get_cells -filter "is_sequential" g_pair*] -to [get_cells -filter "is_sequential" g_tagger*]
worst_slack "tagger to tagger" -from [get_cells -filter "is_sequential" g_tagger*] -to [get_cells -filter "is_sequential" g_tagger*]
worst_slack "watermark count" -from $watermark -to $watermark
worst_slack "TDC inputs and epoch" -from [get_ports {tdc_valid* tdc_code* epoch}]
worst_slack "register port into core_clk" -from [get_cells {u_register_port.request_q* u_register_port.hold_*}] -to [get_clocks core_clk]

# areas of the floorplan: the lookup row's gaps (the mouths of the band and the channels), the band,
# the histogram row's gaps, the strip and west area, and the south region
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set macro_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set macro_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set lookup_y0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set lookup_y1 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 3}]]
set hist_y0 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 1}]]

proc area_at {x y} {
    if {$y < $::lookup_y0 - 30} {
        return "south region"
    } elseif {$x < $::macro_x0} {
        return "west area"
    } elseif {$x > $::macro_x1} {
        return "tag strip"
    } elseif {$y < $::lookup_y1} {
        return "lookup row and its mouths"
    } elseif {$y < $::hist_y0} {
        return "pair band"
    }
    return "histogram row"
}

if {!$routed} {
    # congested cells of the global route by area
    set areas [dict create]
    set congestion [open $build_dir/reports/placement_figures_${stage}_congestion.rpt]
    while {[gets $congestion line] >= 0} {
        if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            continue
        }
        dict incr areas [area_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    close $congestion
    report "congested cells by area: [expr {[dict size $areas] ? $areas : {none}}]"
}

# Spare cells are counted apart from the design's, by the names that the spare stage gives them.
set spare_pattern spare_g*

proc add_to {name key value} {
    upvar $name sums
    if {![dict exists $sums $key]} {
        dict set sums $key 0.0
    }
    dict set sums $key [expr {[dict get $sums $key] + $value}]
}

set design_cells 0
set design_area 0.0
set spare_counts [dict create]
set spare_area 0.0
set area_cells [dict create]
set area_spares [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} {
        continue
    }
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set box [$inst getBBox]
    set area [area_at [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[string match $spare_pattern [$inst getName]]} {
        dict incr spare_counts [$master getName]
        set spare_area [expr {$spare_area + $size}]
        add_to area_spares $area $size
    } else {
        incr design_cells
        set design_area [expr {$design_area + $size}]
        add_to area_cells $area $size
    }
}
set spare_cells [tcl::mathop::+ 0 {*}[dict values $spare_counts]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set macro_area [area_of macro]
report [format "cells %d without spares, %d with %d spares" $design_cells [expr {$design_cells + $spare_cells}] $spare_cells]
report [format "cell area %.0f um2 without spares, spares %.0f um2 (%.2f %% of the cells)" \
    $design_area $spare_area [expr {100.0 * $spare_area / $design_area}]]
report [format "utilization %.2f %% without spares, %.2f %% with them" \
    [expr {100.0 * ($design_area + $macro_area) / $core_area}] [expr {100.0 * ($design_area + $spare_area + $macro_area) / $core_area}]]
report "spare cells by master: [expr {$spare_cells ? [lsort -stride 2 $spare_counts] : {none}}]"

# density by area over the rows' area there, sampled in steps of 10 um along each row
set row_area [dict create]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set height [microns [$box dy]]
    for {set x [microns [$box xMin]]} {$x < [microns [$box xMax]]} {set x [expr {$x + 10.0}]} {
        set step [expr {min(10.0, [microns [$box xMax]] - $x)}]
        add_to row_area [area_at [expr {$x + $step / 2}] $y] [expr {$step * $height}]
    }
}
foreach area [lsort [dict keys $row_area]] {
    set rows [dict get $row_area $area]
    set cells [expr {[dict exists $area_cells $area] ? [dict get $area_cells $area] : 0.0}]
    set spares [expr {[dict exists $area_spares $area] ? [dict get $area_spares $area] : 0.0}]
    report [format "%-26s rows %8.0f um2, density %5.1f %% without spares, %5.1f %% with them" \
        $area $rows [expr {100.0 * $cells / $rows}] [expr {100.0 * ($cells + $spares) / $rows}]]
}

# where the merge cells sit
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set xs {}
foreach cell $merge_registers {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    lappend xs $x
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
}
set xs [lsort -real $xs]
report [format "merge registers span x %.0f to %.0f um, y %.0f to %.0f um, median x %.0f um" \
    $x0 $x1 $y0 $y1 [lindex $xs [expr {[llength $xs] / 2}]]]
close $report
