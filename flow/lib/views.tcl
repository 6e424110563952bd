source $::env(FLOW_DIR)/lib/common.tcl
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# the typical corner is used for the timing views alone, on the nominal extraction
dict set corner_libraries typical [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${hist_master}_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${lut_master}_typ_1p20V_25C.lib]
dict set corner_capacitance_scale typical 1.0

proc spef_file {corner} {
    return $::views_dir/$::design\_$corner.spef
}

# layout views, parasitics and constraints
if {$view eq "block"} {
    set report [open $views_dir/views.rpt w]
    open_stage 6_final slow
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_x0 [microns [$die xMin]]
    set die_y0 [microns [$die yMin]]
    set die_x1 [microns [$die xMax]]
    set die_y1 [microns [$die yMax]]
    report [format "outline %.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

    # pin order from the database, each pin by edge and position along it
    set signal_pins {}
    set supply_pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x0 [microns [$box xMin]]
                set y0 [microns [$box yMin]]
                set x1 [microns [$box xMax]]
                set y1 [microns [$box yMax]]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    dict incr supply_pins "$name $layer"
                    continue
                }
                if {abs($y1 - $die_y1) < 0.001} {
                    set edge north
                    set position [expr {($x0 + $x1) / 2}]
                } elseif {abs($x0 - $die_x0) < 0.001} {
                    set edge west
                    set position [expr {($y0 + $y1) / 2}]
                } else {
                    error "pin $name at ($x0 $y0 $x1 $y1) is on neither the north nor the west edge"
                }
                lappend signal_pins [list $edge $position $name $layer]
            }
        }
    }
    set pin_order [open $views_dir/$design.pins w]
    puts $pin_order [format "%-18s %-6s %-10s %s" pin edge layer position_um]
    set edge_counts {}
    foreach entry [lsort -index 0 [lsort -real -index 1 $signal_pins]] {
        lassign $entry edge position name layer
        puts $pin_order [format "%-18s %-6s %-10s %.3f" $name $edge $layer $position]
        dict incr edge_counts $edge
    }
    foreach entry [lsort -dictionary [dict keys $supply_pins]] {
        lassign $entry name layer
        puts $pin_order [format "%-18s %-6s %-10s %d shapes" $name area $layer [dict get $supply_pins $entry]]
    }
    close $pin_order
    report "signal pins by edge: $edge_counts"
    dict for {entry count} $supply_pins {
        report "supply pin [lindex $entry 0]: $count shapes on [lindex $entry 1]"
    }

    # netlists: every cell with supplies for LVS, and the logic alone for simulation and timing
    write_verilog -include_pwr_gnd $views_dir/$design.v
    set physical_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match *decap* [$master getName]]} {
            dict set physical_masters [$master getName] 1
        }
    }
    write_verilog -remove_cells [dict keys $physical_masters] $views_dir/$design\_logic.v
    report "netlist without: [lsort [dict keys $physical_masters]]"

    # extracted parasitics, with the capacitance of each corner as sign-off scales it
    extract_parasitics -ext_model_file $extraction_rules
    write_spef [spef_file typical]
    set source [open [spef_file typical]]
    set text [read $source]
    close $source
    foreach corner {slow fast} {
        set scale [dict get $corner_capacitance_scale $corner]
        set spef [open [spef_file $corner] w]
        puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $spef
    }
    unset text

    # the func mode as timed on this layout, and both modes as written
    set ::clock_tree_built 1
    read_spef [spef_file slow]
    read_sdc $env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/$design.sdc
    foreach command [list \
        [list report_checks -path_delay max -to [get_ports tag_valid] -format end -digits 3] \
        [list report_checks -path_delay max -from [get_ports {tdc_valid[*]}] -format end -digits 3]] {
        tee -quiet -variable text $command
        report $text
    }
    report [format "mean core_clk arrival %.3f ns" [mean_clock_arrival core_clk]]
    file mkdir $views_dir/constraints
    foreach sdc [list $env(SDC_FILE) $env(SHIFT_SDC_FILE)] {
        file copy -force $sdc $views_dir/constraints/
    }

    # the timing views leave the input drivers to the chip
    set source [open $env(SDC_FILE)]
    set model_sdc [open $views_dir/constraints/$design\_model.sdc w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $model_sdc $line
        }
    }
    close $source
    close $model_sdc

    file copy -force $build_dir/6_final.gds $views_dir/$design.gds
    close $report

# one timing view a session, so the arcs carry only this corner's delays
} elseif {$view in {slow typical fast}} {
    read_kit $view
    read_db $build_dir/6_final.odb
    read_spef [spef_file $view]
    set ::clock_tree_built 1
    read_sdc $views_dir/constraints/$design\_model.sdc
    set_propagated_clock [all_clocks]
    puts [format "mean core_clk arrival at the %s corner %.3f ns" $view [mean_clock_arrival core_clk]]
    write_timing_model -library_name $design\_$view $views_dir/$design\_$view.lib

# read back: each view must parse, and the slow arcs are compared with the port budgets
} elseif {$view eq "check"} {
    set report [open $views_dir/views_check.rpt w]
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_lef $views_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "$design.lef holds no macro $design"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    # signal pins on the north and west edges, supplies on TopMetal1, nothing on TopMetal2
    set pin_edges {}
    set ports {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set box [$mterm getBBox]
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] ne "TopMetal1"} {
                        error "supply pin $name has a shape off TopMetal1"
                    }
                }
            }
            dict incr pin_edges supply
            continue
        }
        if {[$box yMax] == [$master getHeight]} {
            dict incr pin_edges north
        } elseif {[$box xMin] == 0} {
            dict incr pin_edges west
        } else {
            error "LEF pin $name is on neither the north nor the west edge"
        }
        regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
        dict set ports $base direction [string tolower [$mterm getIoType]]
        if {$bit ne "" && (![dict exists $ports $base width] || $bit + 1 > [dict get $ports $base width])} {
            dict set ports $base width [expr {$bit + 1}]
        }
    }
    report [format "LEF macro %s, %.2f x %.2f um, pins: %s" $design $width $height $pin_edges]

    # every routing layer that the block uses is blocked over the whole outline
    set blocked {}
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        if {$layer eq "TopMetal2"} {
            error "the LEF blocks TopMetal2, which belongs to the chip"
        }
        if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 \
            && [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]} {
            lappend blocked $layer
        }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {$layer ni $blocked} {
            error "the LEF leaves $layer open inside the outline"
        }
    }
    report "blocked over the outline: [lsort -unique $blocked]"

    # a wrapper around the slow view, with the port budgets counted from the core_clk pin
    set wrapper_file $views_dir/check/wrapper.v
    file mkdir [file dirname $wrapper_file]
    set wrapper [open $wrapper_file w]
    puts $wrapper "module wrapper ([join [dict keys $ports] {, }]);"
    dict for {base entry} $ports {
        set range [expr {[dict exists $entry width] ? "\[[expr {[dict get $entry width] - 1}]:0\] " : ""}]
        puts $wrapper "  [dict get $entry direction] $range$base;"
    }
    set connections [lmap base [dict keys $ports] {format ".%s(%s)" $base $base}]
    puts $wrapper "  $design u_block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    read_liberty $views_dir/$design\_slow.lib
    read_verilog $wrapper_file
    link_design wrapper
    create_clock -name core_clk -period 8.51 [get_ports core_clk]
    set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
    set_input_delay -clock core_clk -max 3.4 [get_ports {tdc_valid[*]}]
    set_output_delay -clock core_clk -max 4.25 [get_ports tag_valid]
    set_load 0.015 [get_ports tag_valid]
    set_propagated_clock [get_clocks core_clk]
    foreach command [list \
        [list report_checks -path_delay max -to [get_ports tag_valid] -digits 3] \
        [list report_checks -path_delay max -from [get_ports {tdc_valid[*]}] -digits 3]] {
        tee -quiet -variable text $command
        report $text
    }

    foreach corner {typical fast} {
        read_liberty $views_dir/$design\_$corner.lib
    }
    foreach corner {slow typical fast} {
        set cell [get_lib_cells $design\_$corner/$design]
        if {![llength $cell]} {
            error "no cell $design in $design\_$corner.lib"
        }
        report "Liberty $design\_$corner: [llength [get_lib_pins -of_objects $cell]] pins"
    }
    close $report

} else {
    error "unknown view $view"
}
