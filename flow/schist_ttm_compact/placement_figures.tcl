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

if {!$routed} {
    # congested cells of the global route by area: the lookup row's gaps (the mouths of the band and the
    # channels), the band, the histogram row's gaps, the strip and west area, and the south region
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
    set areas [dict create]
    set congestion [open $build_dir/reports/placement_figures_${stage}_congestion.rpt]
    while {[gets $congestion line] >= 0} {
        if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            continue
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$y < $lookup_y0 - 30} {
            set area "south region"
        } elseif {$x < $macro_x0} {
            set area "west area"
        } elseif {$x > $macro_x1} {
            set area "tag strip"
        } elseif {$y < $lookup_y1} {
            set area "lookup row and its mouths"
        } elseif {$y < $hist_y0} {
            set area "pair band"
        } else {
            set area "histogram row"
        }
        dict incr areas $area
    }
    close $congestion
    report "congested cells by area: [expr {[dict size $areas] ? $areas : {none}}]"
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
