source $::env(FLOW_DIR)/lib/common.tcl
set view $::env(VIEW)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# the frozen database unless another is given
set database [setting VIEWS_DATABASE $build_dir/6_final.odb]
set gds [setting VIEWS_GDS $build_dir/6_final.gds]
set views_dir [setting VIEWS_DIR $build_dir/views]
file mkdir $views_dir/constraints $views_dir/check

# the typical corner serves the views alone
dict set corner_libraries typical [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${hist_master}_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${lut_master}_typ_1p20V_25C.lib]
dict set corner_capacitance_scale typical 1.0
set corners {slow typical fast}
set mode_constraints [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

proc spef_file {corner} {
    return $::views_dir/$::design\_$corner.spef
}

proc read_lines {path} {
    if {![file exists $path]} {
        error "no file $path"
    }
    set file [open $path]
    set lines [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    return $lines
}

# A copy of a library with every delay table scaled by the factor, and the side added to its name.
# Checks, slews and power stay as they are, as set_timing_derate -cell_delay leaves them.
proc derate_library {source target factor side} {
    set file [open $source]
    set text [read $file]
    close $file
    set result ""
    set start 0
    foreach range [regexp -all -indices -inline {(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^\}]*\}} $text] {
        lassign $range first last
        set table [string range $text $first $last]
        if {![regexp -indices {values\s*\(([^)]*)\)} $table -> values]} {
            error "a delay table without values in $source"
        }
        lassign $values values_first values_last
        regsub -all {[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?} \
            [string range $table $values_first $values_last] "\[format %.6g \[expr {\\0 * $factor}\]\]" scaled
        append result [string range $text $start [expr {$first - 1}]] \
            [string range $table 0 [expr {$values_first - 1}]] [subst -nobackslashes -novariables $scaled] \
            [string range $table [expr {$values_last + 1}] end]
        set start [expr {$last + 1}]
    }
    if {$start == 0} {
        error "no delay tables in $source"
    }
    append result [string range $text $start end]
    if {![regsub {library\s*\(\s*"?([^")\s]+)"?\s*\)} $result "library (\\1_$side)" result]} {
        error "no library name in $source"
    }
    set file [open $target w]
    puts -nonewline $file $result
    close $file
}

proc read_block_lef {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    set lef $::views_dir/$::design.lef
    if {![file exists $lef]} {
        error "no file $lef"
    }
    read_lef $lef
    set master [[ord::get_db] findMaster $::top]
    if {$master eq "NULL"} {
        error "$::design.lef holds no macro $::top"
    }
    return $master
}

# The port budgets of a mode, taken by running its constraints with commands that only note them.
# A command that the list below lacks stops the check.
proc read_budgets {sdc} {
    set reader [interp create]
    $reader eval {
        set budgets [dict create clocks {} uncertainty {} delays {} held {} load {}]
        proc split_options {words} {
            set options {}
            set objects {}
            for {set index 0} {$index < [llength $words]} {incr index} {
                set word [lindex $words $index]
                if {$word in {-max -min -setup -hold -add_delay}} {
                    dict set options $word 1
                } elseif {[string match -* $word] && ![string is double -strict $word]} {
                    dict set options $word [lindex $words [incr index]]
                } else {
                    lappend objects $word
                }
            }
            return [list $options $objects]
        }
        proc record_delay {direction words} {
            lassign [split_options $words] options objects
            lassign $objects value ports
            set sides {}
            foreach side {max min} {
                if {[dict exists $options -$side]} {
                    lappend sides $side
                }
            }
            if {![llength $sides]} {
                set sides {max min}
            }
            foreach side $sides {
                dict lappend ::budgets delays [list $direction [dict get $options -clock] $side $value $ports]
            }
        }
        proc get_ports {patterns} {
            return $patterns
        }
        proc get_clocks {names} {
            return $names
        }
        proc get_cells {patterns} {
            return {}
        }
        proc all_inputs {} {
            return {}
        }
        proc all_outputs {} {
            return {all outputs}
        }
        proc at_mean_arrival {clock} {
            return [list -clock $clock]
        }
        proc create_clock {args} {
            lassign [split_options $args] options objects
            dict set ::budgets clocks [dict get $options -name] [list [dict get $options -period] [lindex $objects 0]]
        }
        proc set_clock_uncertainty {args} {
            lassign [split_options $args] options objects
            lassign $objects value clocks
            foreach kind {setup hold} {
                if {[dict exists $options -$kind]} {
                    dict lappend ::budgets uncertainty [list $kind $value $clocks]
                }
            }
        }
        proc set_input_delay {args} {
            record_delay input $args
        }
        proc set_output_delay {args} {
            record_delay output $args
        }
        proc set_case_analysis {value ports} {
            dict lappend ::budgets held {*}$ports
        }
        proc set_load {value ports} {
            if {$ports ne "all outputs"} {
                error "set_load on $ports: the check takes one load on every output"
            }
            dict set ::budgets load $value
        }
        # derates, drivers and exceptions inside the block are no port budgets
        foreach command {set_timing_derate set_driving_cell set_max_delay set_false_path source} {
            proc $command {args} {}
        }
    }
    set file [open $sdc]
    set text [read $file]
    close $file
    $reader eval $text
    set budgets [$reader eval {set budgets}]
    interp delete $reader
    if {![dict size [dict get $budgets clocks]] || ![llength [dict get $budgets delays]]} {
        error "no clocks or port delays in $sdc"
    }
    return $budgets
}

# port names with the bits of a bus joined, as name[*] for all of them and name[high:low] for a run
proc port_summary {names ports} {
    set widths {}
    foreach name $ports {
        regexp {^([^\[]+)} $name -> base
        dict incr widths $base
    }
    set bits {}
    foreach name $names {
        regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
        dict lappend bits $base $bit
    }
    set summary {}
    dict for {base numbers} $bits {
        if {[lindex $numbers 0] eq ""} {
            lappend summary $base
        } elseif {[llength $numbers] == [dict get $widths $base]} {
            lappend summary "$base\[*\]"
        } else {
            set numbers [lsort -integer -decreasing $numbers]
            set high [lindex $numbers 0]
            set low $high
            foreach number [concat [lrange $numbers 1 end] {{}}] {
                if {$number ne "" && $number == $low - 1} {
                    set low $number
                    continue
                }
                lappend summary [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
                set high $number
                set low $number
            }
        }
    }
    return [join $summary " "]
}

# layout views and parasitics
if {$view eq "block"} {
    set report [open $views_dir/views.rpt w]
    read_kit slow
    read_db $database
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_x0 [microns [$die xMin]]
    set die_y0 [microns [$die yMin]]
    set die_x1 [microns [$die xMax]]
    set die_y1 [microns [$die yMax]]
    report "database $database"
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

    # Rules given by corner already hold that corner's capacitance, so each corner is extracted with
    # its own file and nothing is scaled. Otherwise the nominal extraction is scaled as sign-off does.
    set corner_rules [setting VIEWS_RULES [expr {[info exists ::views_rules] ? $::views_rules : {}}]]
    if {[llength $corner_rules]} {
        foreach corner $corners {
            set rules [dict get $corner_rules $corner]
            if {![file exists $rules]} {
                error "no extraction rules $rules"
            }
            extract_parasitics -ext_model_file $rules
            write_spef [spef_file $corner]
            report "parasitics $corner: $rules"
        }
    } else {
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
        report "parasitics: $extraction_rules, capacitance scaled by $corner_capacitance_scale"
    }

    file copy -force $gds $views_dir/$design.gds
    close $report

# each mode as timed on this layout, the ports that it times, and its model constraints
} elseif {[dict exists $mode_constraints $view]} {
    set mode $view
    set sdc [dict get $mode_constraints $mode]
    set report [open $views_dir/views.rpt a]
    read_kit slow
    read_db $database
    read_spef [spef_file slow]
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/$design\_$mode.sdc
    file copy -force $sdc $views_dir/constraints/

    # ports with a timed path, which every model of the mode must time as well
    set timed_inputs {}
    set timed_outputs {}
    foreach port [all_inputs] {
        set name [get_name $port]
        if {$name ni $clock_ports && [llength [find_timing_paths -from $port -path_delay max]]} {
            lappend timed_inputs $name
        }
    }
    foreach port [all_outputs] {
        if {[llength [find_timing_paths -to $port -path_delay max]]} {
            lappend timed_outputs [get_name $port]
        }
    }
    set ports_file [open $views_dir/check/$mode.ports w]
    puts $ports_file [join [concat $timed_inputs $timed_outputs] \n]
    close $ports_file
    report "$mode mode at the slow corner: [llength $timed_inputs] inputs and [llength $timed_outputs] outputs timed"
    foreach command [list \
        [list report_checks -path_delay max -from [get_ports $timed_inputs] -format end -digits 3] \
        [list report_checks -path_delay max -to [get_ports $timed_outputs] -format end -digits 3] \
        [list report_checks -path_delay min -from [get_ports $timed_inputs] -format end -digits 3] \
        [list report_checks -path_delay min -to [get_ports $timed_outputs] -format end -digits 3]] {
        tee -quiet -variable text $command
        report $text
    }
    foreach clock $clock_ports {
        report [format "$mode mode: mean %s arrival %.3f ns" $clock [mean_clock_arrival $clock]]
    }

    # The models leave the input drivers to the chip. Their derates come from the libraries that the
    # model sessions read, so the lines here would count them twice.
    set model_sdc [open $views_dir/constraints/$design\_$mode\_model.sdc w]
    foreach line [read_lines $sdc] {
        if {![regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
            puts $model_sdc $line
        }
    }
    close $model_sdc
    close $report

# One timing model a session, so the arcs carry only this corner's delays. The timer leaves
# set_timing_derate out of the model's clock tree and output arcs, so the derates are put into the
# cells' delay tables instead, in copies of the corner's libraries read as its min and max libraries.
} elseif {[regexp {^(func|shift)_(slow|typical|fast)$} $view -> mode corner]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    file mkdir $views_dir/derated
    foreach library [dict get $corner_libraries $corner] {
        set name [file rootname [file tail $library]]
        derate_library $library $views_dir/derated/${name}_early.lib [expr {1.0 - $timing_derate}] early
        derate_library $library $views_dir/derated/${name}_late.lib [expr {1.0 + $timing_derate}] late
        read_liberty -min $views_dir/derated/${name}_early.lib
        read_liberty -max $views_dir/derated/${name}_late.lib
    }
    read_db $database
    read_spef [spef_file $corner]
    set ::clock_tree_built 1
    read_sdc $views_dir/constraints/$design\_$mode\_model.sdc
    set_propagated_clock [all_clocks]

    # the mean clock arrivals, from which the port budgets count
    set arrivals {}
    foreach clock $clock_ports {
        set arrival [format %.3f [mean_clock_arrival $clock]]
        puts "mean $clock arrival in the $mode mode at the $corner corner $arrival ns"
        lappend arrivals "$clock $arrival"
    }
    set arrivals_file [open $views_dir/check/$view.arrivals w]
    puts $arrivals_file [join $arrivals \n]
    close $arrivals_file

    write_timing_model -library_name $design\_$view $views_dir/$design\_$view.lib

# read back of the abstract
} elseif {$view eq "check"} {
    set report [open $views_dir/views_check.rpt w]
    set master [read_block_lef]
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
    report [format "LEF macro %s, %.2f x %.2f um, pins: %s" $top $width $height $pin_edges]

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

    # the wrapper that each model is timed in
    set wrapper [open $views_dir/check/wrapper.v w]
    puts $wrapper "module wrapper ([join [dict keys $ports] {, }]);"
    dict for {base entry} $ports {
        set range [expr {[dict exists $entry width] ? "\[[expr {[dict get $entry width] - 1}]:0\] " : ""}]
        puts $wrapper "  [dict get $entry direction] $range$base;"
    }
    set connections [lmap base [dict keys $ports] {format ".%s(%s)" $base $base}]
    puts $wrapper "  $top u_block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    close $report

# Read back of one model: a wrapper around it, timed against its mode's port budgets, setup at the
# slow corner and hold at the others. The budgets count from the mean clock arrival inside the block,
# and the model's arcs from its clock pin, so input delays get that arrival added and output delays
# have it taken off.
} elseif {[regexp {^check_((func|shift)_(slow|typical|fast))$} $view -> model mode corner]} {
    set report [open $views_dir/views_check.rpt a]
    set master [read_block_lef]
    set library $views_dir/$design\_$model.lib
    if {![file exists $library]} {
        error "no model $library"
    }
    read_liberty $library
    set cell [get_lib_cells -quiet $design\_$model/$top]
    if {![llength $cell]} {
        error "no cell $top in $library"
    }
    set model_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set missing {}
    set block_ports {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend block_ports [$mterm getName]
        if {[$mterm getName] ni $model_pins} {
            lappend missing [$mterm getName]
        }
    }
    if {[llength $missing]} {
        error "pins of the LEF missing from $library: $missing"
    }

    read_verilog $views_dir/check/wrapper.v
    link_design wrapper
    set budgets [read_budgets [dict get $mode_constraints $mode]]
    set arrivals [join [read_lines $views_dir/check/$model.arrivals]]
    set expected [read_lines $views_dir/check/$mode.ports]
    dict for {clock entry} [dict get $budgets clocks] {
        lassign $entry period ports
        create_clock -name $clock -period $period [get_ports $ports]
    }
    foreach entry [dict get $budgets uncertainty] {
        lassign $entry kind value clocks
        set_clock_uncertainty -$kind $value [get_clocks $clocks]
    }
    set_load [dict get $budgets load] [all_outputs]
    set groups {}
    foreach entry [dict get $budgets delays] {
        lassign $entry direction clock side value ports
        set offset [dict get $arrivals $clock]
        if {$direction eq "input"} {
            set_input_delay -clock $clock -$side [expr {$value + $offset}] [get_ports $ports]
        } else {
            set_output_delay -clock $clock -$side [expr {$value - $offset}] [get_ports $ports]
        }
        if {[list $direction $clock $ports] ni $groups} {
            lappend groups [list $direction $clock $ports]
        }
    }
    set_propagated_clock [all_clocks]

    set delay [expr {$corner eq "slow" ? "max" : "min"}]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set held [lmap port [get_ports [dict get $budgets held]] {get_name $port}]
    report "$design\_$model, $kind, [llength $block_ports] pins, clocks at their mean arrival: $arrivals"
    set budgeted {}
    set failures {}
    foreach group $groups {
        lassign $group direction clock patterns
        set names [lmap port [get_ports $patterns] {get_name $port}]
        set budgeted [concat $budgeted $names]
        set buses {}
        foreach name $names {
            regexp {^([^\[]+)} $name -> base
            dict lappend buses $base $name
        }
        dict for {base bus} $buses {
            set label [format "  %-6s %-8s %-14s" $direction $clock [port_summary $bus $block_ports]]
            if {[lindex $bus 0] in $held} {
                report "$label held by case analysis"
                continue
            }
            set worst ""
            set untimed {}
            foreach name $bus {
                set option [expr {$direction eq "input" ? "-from" : "-to"}]
                set paths [find_timing_paths $option [get_ports $name] -path_delay $delay]
                if {![llength $paths]} {
                    if {$name in $expected} {
                        lappend failures "$name has no arc, though the layout times it"
                    }
                    lappend untimed $name
                    continue
                }
                foreach path $paths {
                    set slack [get_property $path slack]
                    if {![string is double -strict $slack]} {
                        error "no slack for $name: $slack"
                    }
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set worst [list $slack $name]
                    }
                }
            }
            set line [format "%s %3d timed" $label [expr {[llength $bus] - [llength $untimed]}]]
            if {$worst ne ""} {
                append line [format ", worst slack %7.3f ns at %s" {*}$worst]
                if {[lindex $worst 0] < 0} {
                    lappend failures [format "%s slack %.3f ns at %s" $kind {*}$worst]
                }
            }
            if {[llength $untimed]} {
                append line ", no arc: [port_summary $untimed $block_ports]"
            }
            report $line
        }
    }
    set unbudgeted [lmap name $block_ports {expr {$name in $budgeted || $name in $clock_ports ? [continue] : $name}}]
    report "  no budget: [expr {[llength $unbudgeted] ? [port_summary $unbudgeted $block_ports] : "none"}]"
    tee -quiet -variable text [list report_checks -path_delay $delay -digits 3]
    report $text
    close $report
    if {[llength $failures]} {
        error "$design\_$model fails its read-back: [join $failures {; }]"
    }

} else {
    error "unknown view $view"
}
