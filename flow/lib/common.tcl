set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/$design/setup.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# options of the layout tool's own, kept with the tool settings
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
} else {
    proc tool_options {command} {
        return {}
    }
}

# the slow corner alone up to placement, both corners from the clock tree on
proc read_kit {{corners slow}} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach lib [dict get $::corner_libraries $corners] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_stage {name {corners slow}} {
    read_kit $corners
    read_db $::build_dir/$name.odb
}

# Wire values are the platform's, which it fitted to its extraction, with the capacitance spread
# that sign-off puts on the extraction at each corner.
proc set_wire_values {} {
    set_routing_layers -signal [join $::signal_layers -]
    set values [open $::platform_dir/setRC.tcl]
    set lines [split [read $values] \n]
    close $values
    set scenes [lmap scene [sta::scenes] {$scene name}]
    foreach scene $scenes {
        set corner slow
        regexp {(slow|fast)$} $scene -> corner
        set scale [dict get $::corner_capacitance_scale $corner]
        # a design laid out on the kit's late release adds the update's capacitance to the estimates
        if {[info exists ::wire_capacitance_update]} {
            set scale [expr {$scale * $::wire_capacitance_update}]
        }
        set scope [expr {[llength $scenes] > 1 ? [list -corner $scene] : {}}]
        set layers 0
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
                set_layer_rc {*}$scope -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
                incr layers
            } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
                set_layer_rc {*}$scope -via $via -resistance $resistance
            }
        }
        if {$layers < 5} {
            error "no layer values in $::platform_dir/setRC.tcl"
        }
        set_wire_rc {*}$scope -signal -layers $::signal_rc_layers
        set_wire_rc {*}$scope -clock -layers $::clock_rc_layers
    }
    set_dont_use $::dont_use_cells
}

# Parasitics extracted from the routed layout, scaled per corner as sign-off does.
proc read_extracted_parasitics {} {
    extract_parasitics -ext_model_file $::extraction_rules
    set nominal $::build_dir/extracted.spef
    write_spef $nominal
    set source [open $nominal]
    set text [read $source]
    close $source
    foreach {corner scale} $::corner_capacitance_scale {
        set spef $::build_dir/extracted_$corner.spef
        set file [open $spef w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $file
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene $spef
        }
    }
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc start_report {name} {
    set ::report [open $::build_dir/reports/$name.rpt w]
}

proc report {text} {
    puts $text
    puts $::report $text
}

proc microns {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_block] getDefUnits])}]
}

# cell area by kind, in um2; fill and decap are not standard-cell area
proc area_of {kind} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set is_block [$master isBlock]
        if {$kind eq "macro" && !$is_block} {
            continue
        }
        if {$kind eq "cell" && ($is_block || [$master isFiller] || [string match *decap* [$master getName]])} {
            continue
        }
        set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $total
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $name]
        if {$found ne "NULL"} {
            return $found
        }
    }
    error "no site $name"
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc report_utilization {} {
    lassign [core_box] x0 y0 x1 y1
    set core [expr {($x1 - $x0) * ($y1 - $y0)}]
    set cells [area_of cell]
    set macros [area_of macro]
    report [format "utilization (%.0f + %.0f) / %.0f = %.2f %%" $cells $macros $core [expr {100.0 * ($cells + $macros) / $core}]]
}

proc check_supplies {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "unconnected supply pins: [lrange $unconnected 0 9]"
    }
    report "every supply pin is connected"
}

# constraints, with the derates for on-chip variation; a constraint that matches nothing stops the stage
proc read_constraints {sdc {mode ""}} {
    set command [list read_sdc $sdc]
    if {$mode ne ""} {
        set command [list read_sdc -mode $mode $sdc]
    }
    tee -variable messages $command
    set unmatched [regexp -all -inline -line {^.*(not found|nothing is named|matches nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "constraints that match nothing in $sdc: [lindex $unmatched 0]"
    }
    if {$mode eq ""} {
        set_timing_derate -early [expr {1.0 - $::timing_derate}]
        set_timing_derate -late [expr {1.0 + $::timing_derate}]
    }
}

# both modes, each at both corners; the functional scenes keep the corner names
proc read_modes {} {
    read_constraints $::env(SDC_FILE) func
    read_constraints $::env(SHIFT_SDC_FILE) shift
    dict for {corner files} $::corner_libraries {
        define_scene shift_$corner -mode shift -liberty $files
    }
    set_mode func
}

# The kit's fanout limit, and a data slew limit tighter than the cells' own. Weak cells on long
# wires pass the cells' limits with slews over a nanosecond, and such paths lose the most when
# the wire capacitance rises, so the flow keeps them sharper than sign-off asks.
proc set_design_limits {} {
    set_max_fanout $::max_fanout [current_design]
    set_max_transition $::max_data_transition [current_design]
}

proc report_limits {} {
    report [format "limit violations: slew %d, capacitance %d, fanout %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc check_endpoints {} {
    tee -variable messages {check_setup -verbose -unconstrained_endpoints}
    if {![regexp -nocase {unconstrained} $messages]} {
        report "every endpoint is constrained"
        return
    }

    # Spare flops are clocked only while shifting, as their gates are held off in operation. Their own
    # scan inputs and the pins that their outputs drive then carry no timed path, and only those may
    # be left unconstrained.
    set stopped [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_g* [$inst getName]] || [$inst findITerm $::scan_data_pin] eq "NULL"} {
            continue
        }
        dict set stopped "[$inst getName]/$::scan_data_pin" 1
        set output [[$inst findITerm [lindex $::flop_pins 1]] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                dict set stopped "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" 1
            }
        }
    }
    set listed [lmap line [regexp -all -inline -line {^\s+\S+/\S+\s*$} $messages] {string trim $line}]
    set others {}
    foreach pin $listed {
        if {![dict exists $stopped $pin]} {
            lappend others $pin
        }
    }
    if {![llength $listed] || [llength $others]} {
        error "unconstrained endpoints: [lrange $others 0 4]"
    }
    report "every endpoint is constrained but for [llength $listed] scan inputs behind the spare flops' stopped clocks"
}

# macros lie in the core, on the site and row grid, on the manufacturing grid, apart
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set site [find_site $::site]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name is not placed inside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid \
            || ([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            error "macro $name is off the grid"
        }
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                error "macro $name overlaps another"
            }
        }
        lappend boxes $box
    }
    report "[llength $boxes] macros placed legally"
}

# Timing after a trial repair of slew, load and fanout, which is then undone: the unbuffered
# netlist alone reads hundreds of nanoseconds late on its reset and enable trees.
proc report_placed_timing {} {
    begin_trial
    tee -quiet -variable repairs {repair_design}
    estimate_parasitics -placement
    tee -variable slack {report_worst_slack -max -digits 3}
    tee -variable tns {report_tns -max -digits 3}
    tee -variable hold {report_worst_slack -min -digits 3}
    set figures [lmap text [list $slack $tns $hold] {lindex [regexp -inline {[-0-9.]+\s*$} $text] 0}]
    report [format "setup worst slack %s ns, total negative slack %s ns, hold worst slack %s ns at %s, ideal clocks" \
        {*}[lmap value $figures {string trim $value}] $::corner]
    end_trial -undo
}

# latency at the register and macro clock pins, by clock, at the current scene
proc report_clock_tree {} {
    set macros [list $::hist_master $::lut_master]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set latencies {register {} macro {}}
        foreach pin [all_registers -clock $name -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                continue
            }
            set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros ? "macro" : "register"}]
            dict lappend latencies $kind $arrival
        }
        dict for {kind values} $latencies {
            if {![llength $values]} {
                continue
            }
            set sorted [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
            report [format "%s %s clock pins: %d, latency %.3f to %.3f ns, spread %.3f ns, mean %.3f ns" $name $kind \
                [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $mean]
        }
    }
}

# worst setup and hold slack in each scene of each mode
proc report_scenes {title} {
    report "timing $title:"
    foreach scene {slow fast shift_slow shift_fast} {
        foreach {kind delay} {setup max hold min} {
            tee -variable text [list report_checks -path_delay $delay -scenes $scene -format slack_only -digits 3]
            set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
            set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
            report [format "  %-10s %-5s worst slack %s ns" $scene $kind $worst]
        }
    }
}

proc router_violations {} {
    tee -quiet -variable text {detailed_route -check_only}
    if {![regexp {Number of violations = ([0-9]+)} $text -> count]} {
        error "no violation count in the router's check"
    }
    return $count
}

proc antenna_violations {} {
    tee -quiet -variable text {check_antennas}
    if {![regexp {Found ([0-9]+) net violations} $text -> count]} {
        error "no net count in the antenna check"
    }
    return $count
}
