lassign $argv fault good bad
set file [open $good]
set text [read $file]
close $file

# start and end of a pin's group
proc pin_group {name} {
    set start [string first "pin(\"$name\")" $::text]
    if {$start < 0} {
        error "no pin $name in $::good"
    }
    set depth 0
    for {set index [string first "\{" $::text $start]} {$index < [string length $::text]} {incr index} {
        switch -- [string index $::text $index] {
            "\{" {
                incr depth
            }
            "\}" {
                if {[incr depth -1] == 0} {
                    return [list $start $index]
                }
            }
        }
    }
    error "pin $name in $::good has no end"
}

switch $fault {
    slow_arc {
        # every arc from the clock to tag_valid takes 10 ns more, far beyond its output budget
        lassign [pin_group tag_valid] start end
        set group [string range $text $start $end]
        set count 0
        foreach table [regexp -all -inline {(?:cell_rise|cell_fall)\([^)]*\)\s*\{[^\}]*\}} $group] {
            regexp {values\(([^)]*)\)} $table -> values
            regsub -all {[-+]?[0-9]*\.?[0-9]+} $values {[expr {\0 + 10.0}]} slower
            set slower [subst -nobackslashes -novariables $slower]
            set group [string map [list $table [string map [list $values $slower] $table]] $group]
            incr count
        }
        if {$count == 0} {
            error "no delay table on tag_valid in $good"
        }
        set text [string replace $text $start $end $group]
    }
    missing_pin {
        # tag_ready is left out of the cell
        lassign [pin_group tag_ready] start end
        set text [string replace $text $start $end]
    }
    missing_model {
        # no model is written
        file delete -force $bad
        exit 0
    }
    default {
        error "unknown fault $fault"
    }
}

set file [open $bad w]
puts -nonewline $file $text
close $file
