lassign $argv fault good bad
set file [open $good]
set text [read $file]
close $file

# the text of the instance that has the given connection, and its place in the netlist
proc instance_with {connection} {
    set at [string first $connection $::text]
    if {$at < 0} {
        error "no connection $connection in $::good"
    }
    set start [expr {[string last ";" $::text $at] + 1}]
    set end [string first ";" $::text $at]
    return [list $start $end [string range $::text $start $end]]
}

proc reconnect {instance pin net} {
    set replacement [string map {\\ \\\\ & \\&} ".$pin\($net\)"]
    if {![regsub "\\.$pin\\(\[^)\]*\\)" $instance $replacement instance]} {
        error "no pin $pin in $instance"
    }
    return $instance
}

switch $fault {
    scan_enable_cut {
        # the first flop of chain 3 takes its functional input while shifting
        lassign [instance_with ".SCD(scan_in_gated_3)"] start end instance
        set instance [reconnect $instance SCE "1'b0"]
    }
    lockup_bypass {
        # the lockup latch of chain 0 becomes a buffer
        lassign [instance_with "scan_lockup_0_0 ("] start end latch
        if {![regexp {\.D\(([^)]*)\)} $latch -> data] || ![regexp {\.Q\(([^)]*)\)} $latch -> output]} {
            error "no D and Q on $latch"
        }
        set instance "\n sg13g2_buf_1 scan_lockup_0_0 (.A($data),\n    .X($output));"
    }
    tag_valid_unreset {
        # the flop behind tag_valid has no reset and holds its start value
        lassign [instance_with " \\u_merge.tag_valid\$"] start end instance
        if {![regexp {\.Q\(([^)]*)\)} $instance -> output]} {
            error "no Q on $instance"
        }
        set instance [reconnect [reconnect $instance RESET_B $output] D $output]
    }
    default {
        error "unknown fault $fault"
    }
}

set file [open $bad w]
puts -nonewline $file [string replace $text $start $end $instance]
close $file
puts "$fault: [string trim $instance]"
