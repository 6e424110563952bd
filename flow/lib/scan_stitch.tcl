source $::env(FLOW_DIR)/lib/common.tcl
start_report 3_place
open_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters [dict values $scan_twins]
lassign $flop_pins data_pin output_pin clock_pin
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set site_width [microns [[find_site $site] getWidth]]
set row_height [microns [[find_site $site] getHeight]]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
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

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the clock port behind a clock pin, through repeaters and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            break
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            set net [[$inst findITerm $::clock_gate_clock_pin] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[signal_input $inst] getNet]
        } else {
            break
        }
    }
    return ""
}

# first stage of a synchronizer: data from a flop of another clock, or a constant as in a reset synchronizer
proc first_stage {flop} {
    set net [[$flop findITerm $::data_pin] getNet]
    while {$net ne "NULL"} {
        set iterm [driver $net]
        if {$iterm eq ""} {
            return 0
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $inst]} {
            set net [[signal_input $inst] getNet]
        } elseif {$master in [list [lindex $::tie_high_cell 0] [lindex $::tie_low_cell 0]]} {
            return 1
        } elseif {$master in $::scan_masters} {
            return [expr {[dict get $::domain $inst] ne [dict get $::domain $flop]}]
        } else {
            return 0
        }
    }
    return 0
}

# order by location: strips from west to east, up one strip and down the next
proc serpentine {objects strip} {
    set keyed {}
    foreach object $objects {
        lassign [center [expr {[string match *dbITerm* $object] ? [$object getInst] : $object}]] x y
        set column [expr {int(floor($x / $strip))}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $object]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc place_near {inst x y} {
    set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
    set y [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_near $inst $x $y
    return $inst
}

# An AND with the scan enable holds a chain's entry, exit or clock crossing constant in operation,
# so their shift budgets and the crossing bind no path there.
proc gate_with_enable {net name x y} {
    lassign $::scan_gate master data enable output
    set gate [new_cell $master $name $x $y]
    [$gate findITerm $data] connect $net
    lappend ::gated_enables [$gate findITerm $enable]
    set gated [odb::dbNet_create [ord::get_db_block] [string map {_gate _gated} $name]]
    [$gate findITerm $output] connect $gated
    return $gated
}

# clock domain of every scan flop
set flops {}
set domain {}
set roots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set clock_net [[$inst findITerm $clock_pin] getNet]
    if {![dict exists $roots $clock_net]} {
        dict set roots $clock_net [clock_root $clock_net]
    }
    set root [dict get $roots $clock_net]
    if {$root eq ""} {
        error "no clock port found behind [$inst getName]"
    }
    dict set domain $inst $root
    lappend flops $inst
}
set by_domain {}
foreach inst $flops {
    dict lappend by_domain [dict get $domain $inst] $inst
}
dict for {root members} $by_domain {
    report "scan flops on $root: [llength $members]"
}

# chains of equal length; flops of the other clocks close chain 0, each behind a lockup latch
set total [llength $flops]
set length [expr {($total + $scan_chain_count - 1) / $scan_chain_count}]
set main [serpentine [dict get $by_domain $main_clock] $scan_strip_width]
set others {}
foreach root [lsort [dict keys $by_domain]] {
    if {$root ne $main_clock} {
        lappend others [serpentine [dict get $by_domain $root] $scan_strip_width]
    }
}
set other_count [llength [concat {*}$others]]
if {$other_count >= $length} {
    error "$other_count flops off $main_clock do not fit at the end of one chain of $length"
}
set chains [list [lrange $main 0 [expr {$length - $other_count - 1}]]]
set rest [lrange $main [expr {$length - $other_count}] end]
for {set k 1} {$k < $scan_chain_count} {incr k} {
    set size [expr {([llength $rest] + $scan_chain_count - $k - 1) / ($scan_chain_count - $k)}]
    lappend chains [lrange $rest 0 [expr {$size - 1}]]
    set rest [lrange $rest $size end]
}
set segments [lmap chain $chains {list $chain}]
lset segments 0 [concat [lindex $segments 0] $others]

# no chain ends on a synchronizer's first stage
set first_stages 0
foreach inst $flops {
    incr first_stages [first_stage $inst]
}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set last [lindex $segments $k end]
    set end [expr {[llength $last] - 1}]
    for {set i $end} {$i >= 0 && [first_stage [lindex $last $i]]} {incr i -1} {}
    if {$i < 0} {
        error "chain $k holds only synchronizer first stages at its end"
    }
    if {$i != $end} {
        set last [linsert [lreplace $last $i $i] end [lindex $last $i]]
        lset segments $k end $last
    }
}

# stitch
lassign $lockup_latch_pins latch_data latch_gate latch_reset latch_output
set latches 0
set gated_enables {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set first [lindex $segments $k 0 0]
    lassign [center $first] x y
    set previous [gate_with_enable [[$block findBTerm "$scan_in_port\[$k\]"] getNet] scan_in_gate_$k $x $y]
    set previous_flop ""
    set count 0
    foreach segment [lindex $segments $k] {
        if {$previous_flop ne ""} {
            lassign [center $previous_flop] x y
            set latch [new_cell $lockup_latch_cell scan_lockup_$k\_$latches $x $y]
            set tie [new_cell [lindex $tie_high_cell 0] scan_lockup_tie_$k\_$latches $x $y]
            set tie_net [odb::dbNet_create $block scan_lockup_high_$k\_$latches]
            [$tie findITerm [lindex $tie_high_cell 1]] connect $tie_net
            [$latch findITerm $latch_reset] connect $tie_net
            [$latch findITerm $latch_data] connect $previous
            [$latch findITerm $latch_gate] connect [[$previous_flop findITerm $clock_pin] getNet]
            set latched [odb::dbNet_create $block scan_lockup_latched_$k\_$latches]
            [$latch findITerm $latch_output] connect $latched
            set previous [gate_with_enable $latched scan_lockup_gate_$k\_$latches $x $y]
            incr latches
        }
        foreach flop $segment {
            set scan_data [$flop findITerm $scan_data_pin]
            $scan_data disconnect
            $scan_data connect $previous
            set output [$flop findITerm $output_pin]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
            }
            set previous [$output getNet]
            set previous_flop $flop
            incr count
        }
    }

    # the output port takes over from the constant of the RTL
    lassign [center $previous_flop] x y
    set gated [gate_with_enable $previous scan_out_gate_$k $x $y]
    set port [$block findBTerm "$scan_out_port\[$k\]"]
    set constant [$port getNet]
    set tie [driver $constant]
    if {$tie ne ""} {
        if {[[[$tie getInst] getMaster] getName] ne [lindex $tie_low_cell 0]} {
            error "$scan_out_port\[$k\] is not tied low"
        }
        set tie_cell [$tie getInst]
        $tie disconnect
        odb::dbInst_destroy $tie_cell
    }
    $port connect $gated
    if {[llength [$constant getITerms]] == 0 && [llength [$constant getBTerms]] == 0} {
        odb::dbNet_destroy $constant
    }
    report "chain $k from $scan_in_port\[$k\] to $scan_out_port\[$k\]: $count flops"
}
report "lockup latches: $latches"
report "synchronizer first stages, kept off the chain ends: $first_stages"

# scan enable tree, built from the sinks up in groups by location
set enable [[$block findBTerm $scan_enable_port] getNet]
set sinks $gated_enables
foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set tie_net [$block findNet scan_enable_low]
foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
odb::dbInst_destroy [$block findInst scan_enable_tie]
odb::dbNet_destroy $tie_net

set buffers 0
set level 0
while {[llength $sinks] > $scan_buffer_fanout} {
    set ordered [serpentine $sinks $scan_buffer_strip_width]
    set next {}
    for {set i 0} {$i < [llength $ordered]} {incr i $scan_buffer_fanout} {
        set group [lrange $ordered $i [expr {$i + $scan_buffer_fanout - 1}]]
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [center [$iterm getInst]] cx cy
            set x [expr {$x + $cx / [llength $group]}]
            set y [expr {$y + $cy / [llength $group]}]
        }
        set buffer [new_cell $scan_buffer_cell scan_enable_buffer_$level\_$buffers $x $y]
        set net [odb::dbNet_create $block scan_enable_$level\_$buffers]
        [$buffer getFirstOutput] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lappend next [signal_input $buffer]
        incr buffers
    }
    set sinks $next
    incr level
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $enable
}
report "$scan_enable_port tree: $buffers buffers in $level levels"

global_connect
check_supplies

report_utilization
check_macros
if {$::env(SDC_FILE) ne ""} {
    if {[info exists placement_wire_values]} {
        set_wire_values
    } else {
        set_wire_rc -signal -layers $signal_rc_layers
        set_wire_rc -clock -layers $clock_rc_layers
        set_dont_use $dont_use_cells
    }
    read_constraints $::env(SDC_FILE)
    check_endpoints
    report_placed_timing
}

save_stage 3_place
write_verilog $build_dir/3_place.v
close $report
