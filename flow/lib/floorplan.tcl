source $::env(FLOW_DIR)/lib/common.tcl
start_report 2_1_floorplan

read_kit
read_verilog $build_dir/1_synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set site_width [microns [[find_site $site] getWidth]]
set row_height [microns [[find_site $site] getHeight]]

# cell area after scan replacement
set cell_area 0.0
set macro_area 0.0
set macro_count 0
array set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        incr flops([$master getName])
    }
}
report [format "synthesized cells   %12.1f um2" $cell_area]
set scan_extra 0.0
foreach name [lsort [array names flops]] {
    set twin [$db findMaster [dict get $scan_twins $name]]
    set plain [$db findMaster $name]
    set step [expr {([microns [$twin getWidth]] - [microns [$plain getWidth]]) * $row_height}]
    set scan_extra [expr {$scan_extra + $flops($name) * $step}]
    report [format "scan flops          %12.1f um2 = %d x (%s %.4f - %s %.4f)" [expr {$flops($name) * $step}] \
        $flops($name) [$twin getName] [expr {[microns [$twin getWidth]] * $row_height}] $name [expr {[microns [$plain getWidth]] * $row_height}]]
}
report [format "macros              %12.1f um2 = %d instances" $macro_area $macro_count]
set target_core [expr {($cell_area + $scan_extra + $macro_area) / $target_utilization}]
report [format "core area target    %12.1f um2 = (%.1f + %.1f + %.1f) / %.2f" \
    $target_core $cell_area $scan_extra $macro_area $target_utilization]

# outline: whole rows and sites inside a die of the given aspect
set margin_x [expr {round($core_margin_x * $dbu)}]
set margin_y [expr {round($core_margin_y * $dbu)}]
set site_x [expr {round($site_width * $dbu)}]
set row_y [expr {round($row_height * $dbu)}]
if {[llength $die_area] == 4} {
    lassign [lmap value $die_area {expr {round($value * $dbu)}}] die_x0 die_y0 die_x1 die_y1
    set rows [expr {($die_y1 - $die_y0 - 2 * $margin_y) / $row_y}]
    set sites [expr {($die_x1 - $die_x0 - 2 * $margin_x) / $site_x}]
    report "outline frozen at $die_area"
} else {
    set best {}
    for {set rows 20} {$rows < 2000} {incr rows} {
        set height [expr {$rows * $row_y + 2 * $margin_y}]
        set width [expr {round($aspect * $height)}]
        set sites [expr {($width - 2 * $margin_x) / $site_x}]
        set error [expr {abs($rows * $row_y / double($dbu) * $sites * $site_x / double($dbu) - $target_core)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $rows $sites $width $height]
        }
    }
    lassign $best error rows sites die_x1 die_y1
    set die_x0 0
    set die_y0 0
}
set core_x0 [expr {$die_x0 + $margin_x}]
set core_y0 [expr {$die_y0 + $margin_y}]
set core_x1 [expr {$core_x0 + $sites * $site_x}]
set core_y1 [expr {$core_y0 + $rows * $row_y}]
set die_w [expr {($die_x1 - $die_x0) / double($dbu)}]
set die_h [expr {($die_y1 - $die_y0) / double($dbu)}]
set core_w [expr {$sites * $site_x / double($dbu)}]
set core_h [expr {$rows * $row_y / double($dbu)}]
report [format "die                 %.2f x %.2f um, aspect %.4f" $die_w $die_h [expr {$die_w / $die_h}]]
report [format "core                %.2f x %.2f um = %.1f um2 (%d rows of %d sites)" $core_w $core_h [expr {$core_w * $core_h}] $rows $sites]
report [format "utilization         %.2f %% = (%.1f + %.1f + %.1f) / %.1f" \
    [expr {100.0 * ($cell_area + $scan_extra + $macro_area) / ($core_w * $core_h)}] \
    $cell_area $scan_extra $macro_area [expr {$core_w * $core_h}]]

initialize_floorplan -site $site \
    -die_area [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] {microns $value}] \
    -core_area [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {microns $value}]

foreach {layer pitches} $track_pitches {
    set offset 0.0
    if {[dict exists $track_offsets $layer]} {
        set offset [dict get $track_offsets $layer]
    }
    make_tracks $layer -x_pitch [lindex $pitches 0] -y_pitch [lindex $pitches 1] -x_offset $offset -y_offset $offset
}

source $flow_dir/$design/floorplan.tcl

save_stage 2_1_floorplan
close $report
