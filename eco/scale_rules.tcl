# usage: tclsh eco/scale_rules.tcl DIRECTORY
source [file join [file dirname [file normalize [info script]]] setup.tcl]
lassign $argv directory

# rule files number the routing layers from the bottom of the technology LEF
set file [open $tech_lef]
set routing_layers {}
foreach {- name type} [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+(\S+)\s*;} [read $file]] {
    if {$type eq "ROUTING"} {
        lappend routing_layers $name
    }
}
close $file
set scaled_numbers {}
foreach layer $update_capacitance_layers {
    set index [lsearch -exact $routing_layers $layer]
    if {$index < 0} {
        error "no routing layer $layer in $tech_lef"
    }
    lappend scaled_numbers [expr {$index + 1}]
}

# Distance lines hold distance, coupling, fringe and resistance. Both capacitances of every table
# get the corner's spread, and those of the listed layers the update as well.
file mkdir $directory
dict for {corner spread} $rules_spread {
    set output $directory/rcx_patterns_update_$corner.rules
    set source [open $nominal_extraction_rules]
    set target [open $output.new w]
    set scale 0
    set scaled_lines 0
    while {[gets $source line] >= 0} {
        if {[regexp {^Metal\s+([0-9]+)\s+(\S+)} $line -> number table]} {
            set scale [expr {$table eq "RESOVER" ? 0 : $spread}]
            if {$table ne "RESOVER" && $number in $scaled_numbers} {
                set scale [expr {$spread * $update_capacitance_scale}]
            }
        } elseif {$scale != 0 && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
            incr scaled_lines
        }
        puts $target $line
    }
    close $source
    close $target
    if {$scaled_lines == 0} {
        file delete $output.new
        error "no capacitance table in $nominal_extraction_rules"
    }
    file rename -force $output.new $output
    puts [format "%s: %d lines, spread %s, %s times that on %s" $output $scaled_lines $spread \
        $update_capacitance_scale [join $update_capacitance_layers {, }]]
}
