set check "clock tree"
source checks/layout.tcl

set corner $::env(CHECK_CORNER)
if {![info exists corner_libraries] || ![dict exists $corner_libraries $corner]} {
    stop "no libraries for corner $corner"
}
foreach lib [dict get $corner_libraries $corner] {
    read_liberty $lib
}
set block [read_layout $::env(CHECK_LAYOUT)]

proc cell_kind {master} {
    foreach {kind patterns} {
        repeater {sg13g2_buf_* sg13g2_inv_*}
        gate {sg13g2_slgcp_* sg13g2_lgcp_*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                return $kind
            }
        }
    }
    return sink
}

# repeaters between each clock port and its sinks, through clock gates
foreach clock $clock_ports {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        stop "no clock port $clock"
    }
    set pending [list [list [$port getNet] 0]]
    set seen [dict create]
    set levels {}
    set bare 0
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            switch [cell_kind [[$inst getMaster] getName]] {
                repeater {
                    lappend pending [list [[$inst getFirstOutput] getNet] [expr {$level + 1}]]
                }
                gate {
                    if {[[$iterm getMTerm] getName] eq $clock_gate_clock_pin} {
                        lappend pending [list [[$inst getFirstOutput] getNet] $level]
                    }
                }
                default {
                    lappend levels $level
                    incr bare [expr {$level == 0}]
                }
            }
        }
    }
    if {[llength $levels] == 0} {
        stop "$clock reaches no clock pin"
    }
    if {$bare} {
        stop "$clock has no tree: $bare of [llength $levels] clock pins have no buffer between them and the port"
    }
    dict set tree_levels $clock [list [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
}

# timing of the built tree, without derates
read_sdc $::env(CHECK_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[design_is_routed]} {
    extract_parasitics -ext_model_file $::env(CHECK_RULES)
    write_spef $::env(CHECK_SPEF)
    read_spef $::env(CHECK_SPEF)
    set wires "extracted"
} else {
    set_wire_rc -signal -layers $signal_rc_layers
    set_wire_rc -clock -layers $clock_rc_layers
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# Latest rising arrival at each clock pin, registers and SRAMs apart. A spare flop's gate is closed
# in operation, so its clock pin carries no clock under these constraints and is counted apart.
set arrivals [dict create]
set closed_spares 0
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0 && [string match spare_g* [get_full_name [get_cells -of_objects $pin]]]} {
        incr closed_spares
        continue
    }
    if {[llength $clocks] != 1} {
        stop "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        stop "no arrival at [get_full_name $pin]"
    }
    set group [expr {[get_property [get_cells -of_objects $pin] ref_name] in [list $hist_master $lut_master] ? "srams" : "registers"}]
    dict lappend arrivals "[lindex $clocks 0] $group" $arrival
}

set rows {}
set worst_skew 0.0
set worst_clock ""
foreach clock $clock_ports {
    if {![dict exists $arrivals "$clock registers"]} {
        stop "no register is clocked by $clock"
    }
    foreach group {registers srams} {
        if {![dict exists $arrivals "$clock $group"]} {
            continue
        }
        set values [dict get $arrivals "$clock $group"]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
        lappend rows [format "%-5s %-9s %-10s %6d %7.3f %7.3f %7.3f %7.3f  %s" $corner $clock $group [llength $values] \
            $low $mean $high [expr {$high - $low}] [join [dict get $tree_levels $clock] -]]
        if {$group eq "registers" && $high - $low > $worst_skew} {
            set worst_skew [expr {$high - $low}]
            set worst_clock $clock
        }
    }
}
puts [format "%-5s %-9s %-10s %6s %7s %7s %7s %7s  %s" corner clock pins count min mean max spread levels]
foreach row $rows {
    puts $row
}
puts "spare flops behind their closed gates, reached by the tree and timed only while shifting: $closed_spares"
puts [format "PASS %s: %s corner, wires %s, largest register skew %.3f ns on %s" $check $corner $wires $worst_skew $worst_clock]
