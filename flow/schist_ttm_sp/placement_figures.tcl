# The compact derivative's figures, then the level's own: the shared port's two budgets and the rows
# of the lookup row by the gap that they stand in.
# The router writes no congestion report where no cell overflows, so an empty one stands in first.
close [open $::env(BUILD_DIR)/reports/placement_figures_$::env(FIGURES_STAGE)_congestion.rpt w]
source [file join [file dirname [file normalize [info script]]] .. schist_ttm_compact placement_figures.tcl]
set report [open $build_dir/reports/placement_figures_$stage.rpt a]

# shared port
set port_registers [get_cells -filter "is_sequential" {g_pair*.u_pair.port_read* g_pair*.u_pair.port_write* g_pair*.u_pair.port_address* g_pair*.u_pair.port_wdata*}]
if {![llength $port_registers]} {
    error "no port registers found"
}
report "port registers [llength $port_registers]"
worst_slack "issue into port registers" -to [get_pins -of_objects $port_registers -filter "name == [lindex $flop_pins 0]"]
worst_slack "port registers to lookups" -from $port_registers -to [get_cells -filter "ref_name == $lut_master" *]
worst_slack "SRAM inputs, histograms" -to [get_cells -filter "ref_name == $hist_master" *]

# lookup row by gap, from the row's middle height down to 30 um below it, as the areas above count it
set lookup_edges [list $core_x0]
foreach box [lsort -real -index 0 [lmap box $macro_boxes {expr {[lindex $box 1] == $lookup_y0 ? $box : [continue]}}]] {
    lappend lookup_edges [lindex $box 0] [lindex $box 2]
}
lappend lookup_edges $core_x1
set gap_names {west "gap 1" "gap 2" "gap 3" east}
proc gap_at {x y} {
    if {$y < $::lookup_y0 - 30 || $y >= $::lookup_y1} {
        return ""
    }
    foreach {west east} $::lookup_edges name $::gap_names {
        if {$x >= $west && $x < $east} {
            return $name
        }
    }
    return ""
}

set gap_rows [dict create]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set height [microns [$box dy]]
    for {set x [microns [$box xMin]]} {$x < [microns [$box xMax]]} {set x [expr {$x + 10.0}]} {
        set step [expr {min(10.0, [microns [$box xMax]] - $x)}]
        set gap [gap_at [expr {$x + $step / 2}] $y]
        if {$gap ne ""} {
            add_to gap_rows $gap [expr {$step * $height}]
        }
    }
}
set gap_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set gap [gap_at [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$gap ne ""} {
        add_to gap_cells $gap [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set gap_congestion [dict create]
if {!$routed} {
    set congestion [open $build_dir/reports/placement_figures_${stage}_congestion.rpt]
    while {[gets $congestion line] >= 0} {
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set gap [gap_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            if {$gap ne ""} {
                dict incr gap_congestion $gap
            }
        }
    }
    close $congestion
}
foreach {west east} $lookup_edges name $gap_names {
    set rows [expr {[dict exists $gap_rows $name] ? [dict get $gap_rows $name] : 0.0}]
    set cells [expr {[dict exists $gap_cells $name] ? [dict get $gap_cells $name] : 0.0}]
    report [format "lookup row, %-6s %7.2f um wide, rows %7.0f um2, density %5.1f %% with spares, %d congested cells" \
        $name [expr {$east - $west}] $rows [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}] \
        [expr {[dict exists $gap_congestion $name] ? [dict get $gap_congestion $name] : 0}]]
}
close $report
