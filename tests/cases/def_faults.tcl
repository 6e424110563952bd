lassign $argv fault good bad
set file [open $good]
set text [read $file]
close $file

set components [string first "\nCOMPONENTS " $text]
set components_end [string first "\nEND COMPONENTS" $text]
if {$components < 0 || $components_end < 0} {
    error "no COMPONENTS in $good"
}
set head [string range $text 0 $components]
set body [string range $text [expr {$components + 1}] $components_end]
set tail [string range $text [expr {$components_end + 1}] end]

switch $fault {
    cell_outside_core {
        # the first placed standard cell goes to the die's corner, in the margin outside the core
        if {![regsub {(\n\s*- \S+ sg13g2_\S+ [^\n]*?\+ PLACED \( )-?\d+ -?\d+( \))} $body {\10 0\2} body]} {
            error "no placed standard cell in $good"
        }
    }
    delay_cells {
        # every buffer becomes a delay cell with the same pins, as a hold repair far beyond need would leave
        set count [regsub -all {(\n\s*- \S+ )sg13g2_buf_\d+ } $body {\1sg13g2_dlygate4sd3_1 } body]
        if {$count == 0} {
            error "no buffer in $good"
        }
    }
    default {
        error "unknown fault $fault"
    }
}

set file [open $bad w]
puts -nonewline $file $head$body$tail
close $file
