set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/$design/setup.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    foreach lib $::liberty_files {
        read_liberty $lib
    }
}

proc open_stage {name} {
    read_kit
    read_db $::build_dir/$name.odb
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
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set unmatched [regexp -all -inline -line {^.*(not found|nothing is named|matches nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "constraints that match nothing in $sdc: [lindex $unmatched 0]"
    }
    set_timing_derate -early [expr {1.0 - $::timing_derate}]
    set_timing_derate -late [expr {1.0 + $::timing_derate}]
}

proc check_endpoints {} {
    tee -variable messages {check_setup -verbose -unconstrained_endpoints}
    if {[regexp -nocase {unconstrained} $messages]} {
        error "unconstrained endpoints"
    }
    report "every endpoint is constrained"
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
