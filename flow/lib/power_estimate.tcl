source $::env(FLOW_DIR)/lib/common.tcl
set stage $::env(POWER_STAGE)
set saif_file $::env(POWER_SAIF)
set saif_scope $::env(POWER_SCOPE)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
foreach path [list $build_dir/$stage.odb $saif_file $spef] {
    if {$path ne "" && ![file exists $path]} {
        error "no file $path"
    }
}
start_report power_estimate_$stage

# typical corner, which the setup keeps for the views alone
dict set corner_libraries typical [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${hist_master}_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${lut_master}_typ_1p20V_25C.lib]
open_stage $stage typical

# The wire values take a lone scene as the slow corner, so the slow spread is set to the nominal
# capacitance of the typical corner before they are applied.
dict set corner_capacitance_scale slow 1.0
set_wire_values
read_constraints $::env(SDC_FILE)
if {[regexp {^[4-6]_} $stage]} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}

# The placed netlist is unbuffered, so it is repaired first as the next stage does.
if {$stage eq "3_place"} {
    set_design_limits
    estimate_parasitics -placement
    repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin \
        {*}[tool_options repair_design]
}

# parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics $spef
} elseif {[regexp {^[5-6]_} $stage]} {
    estimate_parasitics -global_routing
    set parasitics "global routing estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
report "stage $stage, typical corner, parasitics from $parasitics"

# workload
proc saif_name {token} {
    regsub -all {\\(.)} $token {\1} name
    return $name
}

proc read_saif_nets {path scope} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set nets [dict create]
    set scopes {}
    set blocks {}
    set duration ""
    set timescale ""
    set prefix [string map {/ .} $scope].
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend scopes [saif_name $name]
            lappend blocks instance
        } elseif {[string match "(NET*" $line]} {
            lappend blocks net
        } elseif {$line eq ")"} {
            if {[lindex $blocks end] eq "instance"} {
                set scopes [lrange $scopes 0 end-1]
            }
            set blocks [lrange $blocks 0 end-1]
        } elseif {[regexp {^\((\S+)\s+\(T0 [0-9]+\)\s+\(T1 ([0-9]+)\).*\(TC ([0-9]+)\)} $line -> name high toggles]} {
            set path [join [concat $scopes [list [saif_name $name]]] .]
            if {[string match $prefix* $path]} {
                dict set nets [string range $path [string length $prefix] end] [list $high $toggles]
            }
        } elseif {[regexp {^\(DURATION\s+([0-9]+)\)} $line -> duration]} {
        } elseif {[regexp {^\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $line -> multiplier unit]} {
            set timescale [expr {$multiplier * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
        }
    }
    if {$duration eq "" || $timescale eq "" || ![dict size $nets]} {
        error "no duration, timescale or nets under $scope in $path"
    }
    return [list $duration $timescale $nets]
}

lassign [read_saif_nets $saif_file $saif_scope] duration timescale saif_nets
set duration_ns [expr {$duration * $timescale}]
report [format "workload of %.1f us, %d signals under %s" [expr {$duration_ns / 1000.0}] [dict size $saif_nets] $saif_scope]

# A workload simulated at another period would give every annotated net the wrong rate.
set period [get_property [get_clocks $main_clock] period]
if {![dict exists $saif_nets $main_clock]} {
    error "no $main_clock in the workload"
}
set simulated_period [expr {2.0 * $duration_ns / [lindex [dict get $saif_nets $main_clock] 1]}]
if {abs($simulated_period - $period) > 0.01 * $period} {
    error [format "the workload ran at %.3f ns, the constraints give %s ns" $simulated_period $period]
}
report [format "%s period %.3f ns in the workload and %.3f ns in the constraints" $main_clock $simulated_period $period]

set pin_source [dict create]
set driven_nets [dict create]
proc annotate {source pins high toggles {invert 0}} {
    set duty [expr {double($high) / $::duration}]
    if {$invert} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pins -density [expr {$toggles / $::duration_ns}] -duty $duty
    foreach pin $pins {
        dict set ::pin_source $pin $source
        if {[get_property $pin direction] eq "output"} {
            dict set ::driven_nets [get_nets -of_objects $pin] 1
        }
    }
}

# Ports are matched by the reader itself. Below the top it finds no scope in a flat netlist, so
# registers, macros, clock gates and gated trees are annotated by name further down.
set input_activity 0.1
set_power_activity -input -activity $input_activity
tee -quiet -variable saif_log [list read_saif -scope $saif_scope $saif_file]
if {![regexp {Annotated ([0-9]+) pin} $saif_log -> port_pins] || $port_pins == 0} {
    error "the SAIF reader matched no port under $saif_scope"
}
foreach port [all_inputs] {
    dict set driven_nets [get_nets -of_objects $port] 1
}

# cells by kind
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set flop_cells [lsort -unique $scan_twins]
set tie_cells [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]]
set kind [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $flop_cells} {
        dict set kind $cell flop
    } elseif {$master eq $clock_gate_cell} {
        dict set kind $cell gate
    } elseif {$master in [list $hist_master $lut_master]} {
        dict set kind $cell macro
    } elseif {[matches_any $repeater_cells $master]} {
        dict set kind $cell repeater
    } elseif {[regexp {fill|decap|antenna} $master]} {
        dict set kind $cell physical
    } else {
        dict set kind $cell logic
    }
}

# register outputs: the flop name less its cell suffix is the register bit in the workload
set flops_missing {}
set named_outputs 0
dict for {cell cell_kind} $kind {
    if {$cell_kind ne "flop"} {
        continue
    }
    regsub {\$.*$} [get_full_name $cell] {} register
    if {![dict exists $saif_nets $register]} {
        lappend flops_missing [get_full_name $cell]
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        annotate "register outputs, by flop name" $pin {*}[dict get $saif_nets $register] \
            [string match *_N [get_property $pin lib_pin_name]]
        if {[get_full_name [get_nets -of_objects $pin]] eq $register} {
            incr named_outputs
        }
    }
}
set flop_count [llength [lsearch -all [dict values $kind] flop]]
if {[llength $flops_missing] == $flop_count} {
    error "no flop of the netlist is a register of the workload under $saif_scope"
}

# The engine gives the outputs of cells without inputs the default input activity.
dict for {cell cell_kind} $kind {
    set master [get_property $cell ref_name]
    if {$master in $tie_cells} {
        annotate "tie outputs, held constant" [get_pins -of_objects $cell -filter "direction == output"] \
            [expr {$master eq [lindex $tie_high_cell 0] ? $duration : 0}] 0
    }
}

# macros and clock gates are cells of the simulation too, with their pins as its nets
dict for {cell cell_kind} $kind {
    if {$cell_kind ni {macro gate}} {
        continue
    }
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell] {
        set key $name.[get_property $pin lib_pin_name]
        if {[dict exists $saif_nets $key]} {
            annotate "macro and clock gate pins, by name" $pin {*}[dict get $saif_nets $key]
        }
    }
}

# Clock trees are walked from the clock ports through buffers and inverters. Each gate's output
# activity in the workload is set on every pin of the tree below it, down to the register clock
# pins, so that no gated domain reads at the full clock rate.
set tree_gate [dict create]
set gates {}
proc walk_tree {net gate high toggles invert} {
    set queue [list [list $net $invert]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net invert
        set pins [get_pins -of_objects $net]
        if {$gate ne ""} {
            annotate "gated clock trees, from their gate" $pins $high $toggles $invert
        }
        foreach pin $pins {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            switch [dict get $::kind $cell] {
                repeater {
                    dict set ::tree_gate $cell $gate
                    set output [get_pins -of_objects $cell -filter "direction == output"]
                    set flip [string match *inv* [get_property $cell ref_name]]
                    lappend queue [list [get_nets -of_objects $output] [expr {$invert ^ $flip}]]
                }
                gate {
                    if {[get_property $pin lib_pin_name] eq $::clock_gate_clock_pin} {
                        lappend ::gates $cell
                    }
                }
            }
        }
    }
}

foreach port $clock_ports {
    walk_tree [get_nets -of_objects [get_ports $port]] "" 0 0 0
}
set gates_missing {}
for {set index 0} {$index < [llength $gates]} {incr index} {
    set gate [lindex $gates $index]
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set key [get_full_name $gate].[get_property $output lib_pin_name]
    if {![dict exists $saif_nets $key]} {
        lappend gates_missing [get_full_name $gate]
        continue
    }
    walk_tree [get_nets -of_objects $output] $gate {*}[dict get $saif_nets $key] 0
}
if {[llength $gates] && [llength $gates_missing] == [llength $gates]} {
    error "no clock gate of the netlist is in the workload under $saif_scope"
}

# annotation
tee -quiet -variable annotation {report_activity_annotation}
if {![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    error "no count of unannotated pins from report_activity_annotation"
}
set nets [llength [get_nets *]]
report ""
set annotated [dict create "ports, by the SAIF reader" $port_pins]
foreach source [dict values $pin_source] {
    dict incr annotated $source
}
report [format "%-44s %8s" "activity set on" pins]
dict for {source count} $annotated {
    report [format "%-44s %8d" $source $count]
}
report [format "%-44s %8d" "left to propagation" $unannotated]
report ""
report "nets with activity set at their driver [dict size $driven_nets] of $nets"
report "input ports without workload activity switch $input_activity times a core clock period"
report [string trim "flops not found in the workload [llength $flops_missing] of $flop_count [lrange $flops_missing 0 4]"]
report "flop outputs whose net keeps the register name $named_outputs of $flop_count"
report "clock gates reached from the clock ports [llength $gates] of [llength [lsearch -all [dict values $kind] gate]]"
report [string trim "clock gates without workload activity [llength $gates_missing] [lrange $gates_missing 0 4]"]
report "clock tree buffers and inverters [dict size $tree_gate], below gates [llength [lsearch -all -not -exact [dict values $tree_gate] {}]]"

# power of every cell, read back by name
set names [dict create]
dict for {cell cell_kind} $kind {
    dict set names [get_full_name $cell] $cell
}
set instance_report $build_dir/reports/power_estimate_${stage}_instances.rpt
report_power -instances [dict keys $kind] -digits 9 > $instance_report
set file [open $instance_report]
set cell_power [dict create]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
        dict set cell_power [dict get $names [saif_name $name]] [list $internal $switching $leakage $total]
    }
}
close $file
if {[dict size $cell_power] != [dict size $kind]} {
    error "power read back for [dict size $cell_power] of [dict size $kind] cells from $instance_report"
}

# Flops are split by their own power, and tree cells below gates by theirs, which parts the
# domains of mostly idle gates from those clocked in most cycles. Note that flops read well under
# sign-off's figure, because its engine adds the clock pin's unconditional internal power group to
# the group of the flop's state, where this one takes it only for states that no group covers.
set flop_split 2e-6
set tree_split 1e-6
set group_names {
    flop_high "flops over 2 uW"
    flop_low "flops at 2 uW or less"
    tree_root "clock tree above the gates"
    tree_high "clock tree below gates, over 1 uW"
    tree_low "clock tree below gates, 1 uW or less"
    gate "clock gates"
    repeater "other buffers and inverters"
    logic "logic cells"
    macro "SRAM macros"
    physical "fill, decap and diode cells"
    spare "spare cells"
}
set groups [dict create]
foreach group [dict keys $group_names] {
    dict set groups $group {0 0.0 0.0 0.0 0.0}
}
set cell_group [dict create]
dict for {cell powers} $cell_power {
    set total [lindex $powers 3]
    set group [dict get $kind $cell]
    if {[string match spare_g* [get_full_name $cell]]} {
        set group spare
    } elseif {$group eq "flop"} {
        set group [expr {$total > $flop_split ? "flop_high" : "flop_low"}]
    } elseif {[dict exists $tree_gate $cell]} {
        if {[dict get $tree_gate $cell] eq ""} {
            set group tree_root
        } else {
            set group [expr {$total > $tree_split ? "tree_high" : "tree_low"}]
        }
    }
    dict set cell_group $cell $group
    set values [dict get $groups $group]
    dict set groups $group [concat [expr {[lindex $values 0] + 1}] [lmap sum [lrange $values 1 end] value $powers {expr {$sum + $value}}]]
}

set totals {0 0.0 0.0 0.0 0.0}
report ""
report [format "%-40s %7s %10s %10s %10s %10s" group cells internal switching leakage "total mW"]
dict for {group name} $group_names {
    set values [dict get $groups $group]
    report [format "%-40s %7d %10.3f %10.3f %10.3f %10.3f" $name [lindex $values 0] {*}[lmap value [lrange $values 1 end] {expr {$value * 1e3}}]]
    set totals [lmap sum $totals value $values {expr {$sum + $value}}]
}
report [format "%-40s %7d %10.3f %10.3f %10.3f %10.3f" total [lindex $totals 0] {*}[lmap value [lrange $totals 1 end] {expr {$value * 1e3}}]]

# register banks: the flop name less its cell suffix and bit, with generate indices folded
set banks [dict create]
dict for {cell group} $cell_group {
    if {$group ni {flop_high flop_low}} {
        continue
    }
    regsub {\$.*$} [get_full_name $cell] {} bank
    regsub {\[[0-9]+\]$} $bank {} bank
    regsub -all {\[[0-9]+\]} $bank {[*]} bank
    if {![dict exists $banks $bank]} {
        dict set banks $bank {0 0.0}
    }
    lassign [dict get $banks $bank] count power
    dict set banks $bank [list [incr count] [expr {$power + [lindex [dict get $cell_power $cell] 3]}]]
}
set ranked [lsort -real -decreasing -index {1 1} [lmap {bank values} $banks {list $bank $values}]]
report ""
report "register banks by flop power, top 40 of [llength $ranked]"
report [format "%-56s %6s %10s %10s" bank flops "total mW" "uW a flop"]
foreach entry [lrange $ranked 0 39] {
    lassign $entry bank values
    lassign $values count power
    report [format "%-56s %6d %10.3f %10.2f" $bank $count [expr {$power * 1e3}] [expr {$power * 1e6 / $count}]]
}

# every cell with its group
set table [open $build_dir/reports/power_estimate_${stage}_instances.tsv w]
puts $table [join {instance cell group internal_w switching_w leakage_w total_w} \t]
dict for {cell group} $cell_group {
    puts $table [join [concat [list [get_full_name $cell] [get_property $cell ref_name] $group] [dict get $cell_power $cell]] \t]
}
close $table
file delete $instance_report
close $report
