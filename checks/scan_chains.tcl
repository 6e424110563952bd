source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

proc stop {text} {
    puts "FAIL scan chains: $text"
    exit 1
}

if {![file exists $::env(CHECK_NETLIST)]} {
    stop "no netlist $::env(CHECK_NETLIST)"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $top

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
lassign $flop_pins data_pin output_pin clock_pin
lassign $lockup_latch_pins latch_data latch_gate latch_reset latch_output

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# logic of the cells that a chain, its enable tree or a clock path may pass through, by input pin
set functions {
    sg13g2_buf_* {$A}
    sg13g2_dlygate* {$A}
    sg13g2_inv_* {!$A}
    sg13g2_and2_* {$A && $B}
    sg13g2_and3_* {$A && $B && $C}
    sg13g2_and4_* {$A && $B && $C && $D}
    sg13g2_nand2_* {!($A && $B)}
    sg13g2_nand3_* {!($A && $B && $C)}
    sg13g2_nand4_* {!($A && $B && $C && $D)}
    sg13g2_nand2b_* {!(!$A_N && $B)}
    sg13g2_nand3b_* {!(!$A_N && $B && $C)}
    sg13g2_or2_* {$A || $B}
    sg13g2_or3_* {$A || $B || $C}
    sg13g2_or4_* {$A || $B || $C || $D}
    sg13g2_nor2_* {!($A || $B)}
    sg13g2_nor3_* {!($A || $B || $C)}
    sg13g2_nor4_* {!($A || $B || $C || $D)}
    sg13g2_nor2b_* {!($A || !$B_N)}
    sg13g2_xor2_* {$A ^ $B}
    sg13g2_xnor2_* {!($A ^ $B)}
}

proc function_of {master} {
    foreach {pattern function} $::functions {
        if {[string match $pattern $master]} {
            return $function
        }
    }
    return ""
}

proc evaluate {function values} {
    dict with values {
        return [expr {[expr $function] ? 1 : 0}]
    }
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_repeater {inst} {
    return [expr {[llength [signal_inputs $inst]] == 1 && [function_of [[$inst getMaster] getName]] ne ""}]
}

# nets of the scan enable tree and their value while shifting, forward from the port through repeaters
set enable_values [dict create]
set pending [list [list [[$block findBTerm $scan_enable_port] getNet] 1]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net value
    set pending [lrange $pending 1 end]
    if {[dict exists $enable_values $net]} {
        continue
    }
    dict set enable_values $net $value
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            set output [evaluate [function_of [[$inst getMaster] getName]] [dict create [[$iterm getMTerm] getName] $value]]
            lappend pending [list [[$inst getFirstOutput] getNet] $output]
        }
    }
}

# the clock port behind a clock pin, through repeaters and clock gates
set roots [dict create]
proc clock_root {net} {
    set start $net
    if {[dict exists $::roots $start]} {
        return [dict get $::roots $start]
    }
    set root ""
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set root [[lindex $ports 0] getName]
            break
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            break
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } elseif {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            set net [[$inst findITerm $::clock_gate_clock_pin] getNet]
        } else {
            break
        }
    }
    dict set ::roots $start $root
    return $root
}

# each chain traced back from its output port, since every net has one driver
set flop_count 0
set inst_count [llength [$block getInsts]]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
set chained 0
set lengths {}
set arguments {}
set latches 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set out_port [$block findBTerm "$scan_out_port\[$k\]"]
    set in_name "$scan_in_port\[$k\]"
    if {$out_port eq "NULL" || [$block findBTerm $in_name] eq "NULL"} {
        stop "no ports $scan_in_port\[$k\] and $scan_out_port\[$k\]"
    }
    set net [$out_port getNet]
    set elements {}
    set inverted 0
    set steps 0
    while 1 {
        if {$net eq "NULL"} {
            stop "chain $k is open"
        }
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {$in_name in $ports} {
            break
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            stop "chain $k: net [$net getName] has no driver"
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[incr steps] > $inst_count} {
            stop "chain $k loops at [$inst getName]"
        }
        if {$master in $scan_masters} {
            if {[[$iterm getMTerm] getName] ne $output_pin} {
                stop "chain $k leaves [$inst getName] on pin [[$iterm getMTerm] getName]"
            }
            set domain [clock_root [[$inst findITerm $clock_pin] getNet]]
            if {$domain eq ""} {
                stop "no clock port behind [$inst getName]"
            }
            lappend elements [list flop $domain]
            set net [[$inst findITerm $scan_data_pin] getNet]
            continue
        }
        if {$master eq $lockup_latch_cell} {
            lappend elements [list latch [clock_root [[$inst findITerm $latch_gate] getNet]]]
            set net [[$inst findITerm $latch_data] getNet]
            continue
        }

        # any other cell must pass its one input off the enable tree, or its inverse, while shifting
        set function [function_of $master]
        set inputs {}
        set values [dict create]
        foreach input [signal_inputs $inst] {
            if {[dict exists $enable_values [$input getNet]]} {
                dict set values [[$input getMTerm] getName] [dict get $enable_values [$input getNet]]
            } else {
                lappend inputs $input
            }
        }
        if {$function eq "" || [llength $inputs] != 1} {
            stop "chain $k passes through [$inst getName] ($master) with [llength $inputs] inputs off $scan_enable_port"
        }
        set pin [[[lindex $inputs 0] getMTerm] getName]
        set low [evaluate $function [dict replace $values $pin 0]]
        set high [evaluate $function [dict replace $values $pin 1]]
        if {$low == $high} {
            stop "chain $k is held at $low by [$inst getName] ($master) while shifting"
        }
        set inverted [expr {$inverted ^ $low}]
        set net [[lindex $inputs 0] getNet]
    }

    # from scan_in to scan_out: count flops, and check each change of clock
    set length 0
    set domain ""
    set latch ""
    set run 0
    set segments {}
    foreach element [lreverse $elements] {
        lassign $element type root
        if {$type eq "latch"} {
            if {$latch ne ""} {
                stop "chain $k has two lockup latches in a row"
            }
            set latch $root
            continue
        }
        if {$domain ne "" && $root ne $domain && $latch eq ""} {
            stop "chain $k passes from $domain to $root without a lockup latch after flop $length"
        }
        if {$latch ne ""} {
            if {$domain eq "" || $root eq $domain || $latch ne $domain} {
                stop "chain $k has a lockup latch on $latch between '$domain' and $root flops"
            }
            lappend segments "$run $domain" "lockup latch"
            set run 0
            incr latches
        }
        set domain $root
        set latch ""
        incr run
        incr length
    }
    lappend segments "$run $domain"
    if {$latch ne ""} {
        stop "chain $k ends on a lockup latch"
    }
    if {$length == 0} {
        stop "chain $k holds no flop"
    }
    incr chained $length
    puts "chain $k: $length flops ([join $segments {, }])[expr {$inverted ? ", inverted" : ""}]"
    lappend arguments "+length$k=$length" "+inverted$k=$inverted"
    lappend lengths $length
}

if {$chained != $flop_count} {
    stop "[expr {$flop_count - $chained}] of $flop_count flops are on no chain"
}
set file [open $::env(CHAIN_ARGUMENTS) w]
puts $file [join $arguments \n]
close $file
puts [format "PASS scan chains: %d flops in %d chains of %d to %d, %d lockup latch%s" $flop_count $scan_chain_count \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latches [expr {$latches == 1 ? "" : "es"}]]
