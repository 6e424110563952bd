source $::env(FLOW_DIR)/lib/common.tcl
start_report metal_eco
read_kit {slow fast}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_design_limits
}
set_mode func
set_wire_values

# places and masters before the change, for the frozen figures
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc glob_pattern {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# Tie cells of a flop share its name with a suffix, so they are passed over.
proc find_one {pattern} {
    set found {}
    set glob [glob_pattern $pattern]
    set ties [list [lindex $::tie_low_cell 0] [lindex $::tie_high_cell 0]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $glob [plain [$inst getName]]] && [[$inst getMaster] getName] ni $ties} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {hypot($ax - $bx, $ay - $by) / double($::dbu)}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# spares by master, with the groups' tie nets
set spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
        dict lappend spares [[$inst getMaster] getName] $inst
        incr spare_count
    }
}
if {$spare_count == 0} {
    error "no spare cells in [set ::env(ECO_START)]"
}
report "spare cells in the database: $spare_count"
set used [dict create]
set changed_nets [dict create]
set taken {}

proc is_tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_g* [$net getName]]} {
        return 0
    }
    set tie [driver $net]
    if {$tie eq ""} {
        return 0
    }
    set ties [list [lindex $::tie_low_cell 0] [lindex $::tie_high_cell 0]]
    return [expr {[[[$tie getInst] getMaster] getName] in $ties}]
}

proc is_free {inst} {
    if {[dict exists $::used [$inst getName]]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {$master in [dict values $::scan_twins]} {
        return [is_tied [$inst findITerm D]]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc anchor_place {anchor} {
    if {[string match eco:* $anchor]} {
        return [dict get $::placed [string range $anchor 4 end]]
    }
    set x 0.0
    set y 0.0
    foreach pattern $anchor {
        lassign [center [find_one $pattern]] cx cy
        set x [expr {$x + double($cx) / [llength $anchor]}]
        set y [expr {$y + double($cy) / [llength $anchor]}]
    }
    return [list $x $y]
}

proc take_spare {name master anchor {target ""}} {
    if {![dict exists $::spares $master]} {
        error "no spare $master for $name"
    }
    if {$target eq ""} {
        set target [anchor_place $anchor]
    }
    set best ""
    foreach inst [dict get $::spares $master] {
        if {![is_free $inst]} {
            continue
        }
        set distance [distance_um [center $inst] $target]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $master left for $name"
    }
    dict set ::used [$best getName] $name
    dict set ::placed $name [center $best]
    lappend ::taken [list $name [$best getName] $master [format %.1f $best_distance] $anchor]
    return $best
}

proc mark_changed {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::changed_nets [$net getName] $net
    }
}

# Spares and their tie nets are under dont_touch, which is lifted for the edit and set again.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marked {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    mark_changed $old
    $iterm disconnect
    $iterm connect $net
    mark_changed $net
    foreach object $marked {
        $object setDoNotTouch 1
    }
}

set repeat_buffer sg13g2_buf_4

# nets of the change, looked up or made on first use
set named_nets [dict create]
set clock_gate_enable_pin GATE
proc change_net {reference} {
    set block [ord::get_db_block]
    if {[dict exists $::named_nets $reference]} {
        return [dict get $::named_nets $reference]
    }
    if {[regexp {^gate:(.*)$} $reference -> pattern]} {
        set net [[[find_one $pattern] findITerm $::clock_gate_enable_pin] getNet]
    } elseif {[regexp {^d:(.*)$} $reference -> pattern]} {
        set net [[[find_one $pattern] findITerm [lindex $::flop_pins 0]] getNet]
    } elseif {[regexp {^q:(.*)$} $reference -> register]} {
        set net [$block findNet [glob_pattern $register]]
        if {$net eq "NULL"} {
            set net [$block findNet $register]
        }
        if {$net eq "NULL"} {
            error "no output net of $register"
        }
    } else {
        set net [odb::dbNet_create $block eco_$reference]
    }
    if {$net eq "NULL"} {
        error "no net for $reference"
    }
    dict set ::named_nets $reference $net
    return $net
}

# The reset tree of the core: every net from the synchronized reset down through repeaters.
set core_reset_register {u_registers.wait_count_q[0]*}
set flop_reset_pin RESET_B
proc reset_tree {} {
    set block [ord::get_db_block]
    set start [[[find_one $::core_reset_register] findITerm $::flop_reset_pin] getNet]
    set net $start
    while {1} {
        set iterm [driver $net]
        if {$iterm eq "" || ![is_repeater [$iterm getInst]]} {
            break
        }
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    set tree {}
    set open [list $net]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        lappend tree $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                lappend open [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    return $tree
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern $::repeater_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# the reset net nearest to a flop that can take one more load
proc nearest_reset {inst} {
    set place [center $inst]
    set best ""
    foreach net $::reset_nets {
        if {[load_count $net] >= $::max_fanout} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set distance [distance_um [center [$iterm getInst]] $place]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no reset net with room for [$inst getName]"
    }
    return $best
}

# the group's clock gate of a spare flop, by its clock net
proc group_gate {flop} {
    set clock [[$flop findITerm [lindex $::flop_pins 2]] getNet]
    set iterm [driver $clock]
    if {$iterm eq "" || [[[$iterm getInst] getMaster] getName] ne $::clock_gate_cell} {
        error "spare flop [$flop getName] has no clock gate of its own"
    }
    return [$iterm getInst]
}

proc group_high {inst} {
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    foreach net [[ord::get_db_block] getNets] {
        if {[string match ${group}_high* [$net getName]]} {
            return $net
        }
    }
    error "no tie-high net of $group"
}

# the change
set placed [dict create]
set reset_nets [reset_tree]
report "core reset tree: [llength $reset_nets] nets"
set gate_enables {}
set rewired {}

proc cell {name master anchor connections} {
    set inst [take_spare $name $master $anchor]
    dict for {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        if {$reference eq "high"} {
            move_pin $iterm [group_high $inst]
        } else {
            move_pin $iterm [change_net $reference]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [is_tied $iterm] && [lsearch -exact [dict values $connections] high] < 0} {
            error "input [[$iterm getMTerm] getName] of $name is still tied"
        }
    }
}

proc flop {name anchor data} {
    set master [lindex [dict values $::scan_twins] 0]
    foreach candidate [dict keys $::spares] {
        if {$candidate in [dict values $::scan_twins]} {
            set master $candidate
        }
    }
    set inst [take_spare $name $master $anchor]
    move_pin [$inst findITerm [lindex $::flop_pins 0]] [change_net $data]
    dict set ::named_nets q:$name [[$inst findITerm [lindex $::flop_pins 1]] getNet]
    move_pin [$inst findITerm $::flop_reset_pin] [nearest_reset $inst]
    set gate [group_gate $inst]
    set enable [$gate findITerm $::clock_gate_enable_pin]
    if {![string match *_high* [[$enable getNet] getName]]} {
        move_pin $enable [group_high $inst]
        lappend ::gate_enables [$gate getName]
    }
}

proc rewire {pattern pin reference} {
    set inst [find_one $pattern]
    move_pin [$inst findITerm $pin] [change_net $reference]
    lappend ::rewired "[$inst getName]/$pin"
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $::env(ECO_CHANGE)
report "spares taken: [llength $taken], clock gate enables moved: [llength $gate_enables], pins rewired: [llength $rewired]"

# A new load far from its driver, or a weak spare driving a long net, is repeated by the spare
# buffer nearest to the driver, which takes the change's loads of that net.
proc slow_nets {} {
    estimate_parasitics -placement
    tee -quiet -variable text {report_check_types -max_slew -violators -digits 3}
    set slow [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $text] {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        if {[dict exists $::changed_nets [$net getName]]} {
            dict set slow [$net getName] $net
        }
    }
    return [dict values $slow]
}

set repeated {}
foreach net [slow_nets] {
    set source [driver $net]
    if {$source eq ""} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $used [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    set name [string map {\\ {} [ _ ] _ . _ / _} [$net getName]]
    set buffer [take_spare repeat_$name $repeat_buffer {} [center [$source getInst]]]
    move_pin [$buffer findITerm A] $net
    set output [odb::dbNet_create $block eco_repeat_$name]
    move_pin [$buffer getFirstOutput] $output
    foreach iterm $loads {
        move_pin $iterm $output
    }
    lappend repeated [$net getName]
}
report "nets repeated by spare buffers: [llength $repeated] ([join $repeated {, }])"
report "changed nets still over the slew limit: [llength [slow_nets]]"

# every cell where it was, with its master
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        error "cell $name is new"
    }
    if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        error "cell $name moved or changed"
    }
}
if {[dict size $start_places] != [llength [$block getInsts]]} {
    error "cells were removed"
}

# the changed nets routed again, everything else kept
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
detailed_route -output_drc $build_dir/reports/metal_eco_route_drc.rpt {*}$route_options
report "router violations: [router_violations]"
report "antenna violations: [antenna_violations]"
global_connect
check_supplies

save_stage final
write_verilog $build_dir/final.v

# the instances that the change touched
set file [open $build_dir/reports/metal_eco_changes.txt w]
foreach entry $taken {
    lassign $entry name inst master distance anchor
    puts $file [format "spare %-22s %-18s %-22s %7s um from %s" $inst $master $name $distance $anchor]
}
foreach gate $gate_enables {
    puts $file "enable $gate"
}
foreach pin $rewired {
    puts $file "rewired $pin"
}
foreach name [lsort [dict keys $changed_nets]] {
    puts $file "net $name"
}
close $file

read_extracted_parasitics
report_scenes "after the metal-only change"
report_limits
foreach entry $taken {
    lassign $entry name inst master
    if {$master ni [dict values $scan_twins]} {
        continue
    }
    set pin [get_pins $inst/[lindex $flop_pins 0]]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
    report [format "%-16s %-18s setup %7.3f ns slow, hold %7.3f ns fast" $name $inst $setup $hold]
}
close $report
