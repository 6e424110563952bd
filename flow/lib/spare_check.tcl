source $::env(FLOW_DIR)/lib/common.tcl
set stage $::env(SPARES_STAGE)
start_report spares_$stage
open_stage $stage
set block [ord::get_db_block]
set failures {}

# the spare stage's record: one line a group, then one a cell with its place, dont_touch and tied pins
set record [open $build_dir/reports/2_4_spares_cells.txt]
set cells [dict create]
set groups 0
while {[gets $record line] >= 0} {
    switch -- [lindex $line 0] {
        group {
            incr groups
        }
        cell {
            dict set cells [lindex $line 1] [lrange $line 2 end]
        }
    }
}
close $record
if {![dict size $cells]} {
    error "no spare cells in $build_dir/reports/2_4_spares_cells.txt"
}

set tie_loads [dict create]
set counts [dict create]
set stitched 0
dict for {name entry} $cells {
    lassign $entry master x y orient untouched tied
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend failures "$name is gone"
        continue
    }
    dict incr counts [[$inst getMaster] getName]
    if {[[$inst getMaster] getName] ne $master} {
        lappend failures "$name is now [[$inst getMaster] getName], not $master"
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y] || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "$name moved or is no longer fixed"
    }
    if {[$inst isDoNotTouch] != $untouched} {
        lappend failures "$name has lost or gained dont_touch"
    }
    foreach {pin net} $tied {
        set found [[$inst findITerm $pin] getNet]
        if {$found eq "NULL" || [$found getName] ne $net || ![$found isDoNotTouch]} {
            lappend failures "$name/$pin is no longer on $net"
        }
        dict incr tie_loads $net
    }

    # gate and logic outputs, and the diode, stay open; the flops join the chains
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$untouched && $pin ni $tied} {
            lappend failures "$name/$pin is connected to [[$iterm getNet] getName]"
        }
    }
    if {[string match *_flop* $name] && [$inst findITerm $scan_data_pin] ne "NULL"} {
        set output [[$inst findITerm [lindex $flop_pins 1]] getNet]
        if {$output ne "NULL" && [[$inst findITerm $scan_data_pin] getNet] ne $output} {
            incr stitched
        }
    }
}

# no tie net has gained or lost a pin
dict for {net count} $tie_loads {
    set found [$block findNet $net]
    if {$found eq "NULL" || [llength [$found getITerms]] != $count} {
        lappend failures "$net has changed its pins"
    }
}

set extra 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![dict exists $cells [$inst getName]]} {
        incr extra
    }
}
if {$extra} {
    lappend failures "$extra cells named as spares that the spare stage did not make"
}

report "spare groups $groups, cells [tcl::mathop::+ {*}[dict values $counts]] of [dict size $cells], flops in the scan chains $stitched"
report "spare cells by master: [lsort -stride 2 $counts]"
foreach failure [lrange $failures 0 19] {
    report "FAIL: $failure"
}
close $report
if {[llength $failures]} {
    error "[llength $failures] spare cells changed in $stage"
}
puts "every spare cell in $stage is as the spare stage left it"
