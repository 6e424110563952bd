source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$design/spares.tcl
start_report 2_4_spares
open_stage 2_3_power_grid

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set site_width [microns [[find_site $site] getWidth]]
set row_height [microns [[find_site $site] getHeight]]

# masters
set withdrawn [expr {[info exists withdrawn_cells] ? $withdrawn_cells : {}}]
foreach {kind master} [concat $spare_gate $spare_flops $spare_logic $spare_diode \
    [list tielo [lindex $tie_low_cell 0] tiehi [lindex $tie_high_cell 0]]] {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare $kind: no master $master in the kit"
    }
    if {$master in $withdrawn} {
        error "spare $kind: $master is withdrawn by the kit update"
    }
}

# standard-cell areas, from the placed macros and the core
set columns {}
set lookups {}
set lookup_y0 1e9
set lookup_y1 -1e9
set hist_y0 1e9
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $hist_master $lut_master] || ![regexp $pair_pattern [$inst getName] -> pair]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    if {[dict exists $columns $pair]} {
        lassign [dict get $columns $pair] column_x0 column_x1
        set x0 [expr {min($x0, $column_x0)}]
        set x1 [expr {max($x1, $column_x1)}]
    }
    dict set columns $pair [list $x0 $x1]
    if {$master eq $lut_master} {
        dict set lookups $pair [list [microns [$box xMin]] [microns [$box xMax]]]
        set lookup_y0 [expr {min($lookup_y0, [microns [$box yMin]])}]
        set lookup_y1 [expr {max($lookup_y1, [microns [$box yMax]])}]
    } else {
        set hist_y0 [expr {min($hist_y0, [microns [$box yMin]])}]
    }
}
if {[dict size $columns] != 4} {
    error "expected four macro columns, found [dict size $columns]"
}
set columns [lmap pair [lsort -integer [dict keys $columns]] {dict get $columns $pair}]
set south_top [expr {$lookup_y0 - $macro_halo}]

# each area: name, box, and how its groups are laid (grid, row or column)
set areas [list [list "south region" [list $core_x0 $core_y0 $core_x1 $south_top] grid]]
foreach column $columns {
    lassign $column x0 x1
    lappend areas [list "pair band" [list $x0 [expr {$lookup_y1 + $macro_halo}] $x1 [expr {$hist_y0 - $macro_halo}]] row]
}
for {set pair 1} {$pair < 4} {incr pair} {
    set west [expr {[lindex $columns [expr {$pair - 1}] 1] + $macro_halo}]
    set east [expr {[lindex $columns $pair 0] - $macro_halo}]
    lappend areas [list "channels" [list $west $south_top $east $core_y1] column]
}
lappend areas [list "west area" [list $core_x0 $south_top [expr {[lindex $columns 0 0] - $macro_halo}] $core_y1] column]
lappend areas [list "tag strip" [list [expr {[lindex $columns end 1] + $macro_halo}] $south_top $core_x1 $core_y1] column]

set area_order {"south region" "pair band" "channels" "west area" "tag strip"}

# A lookup macro narrower than its column leaves rows beside it, which a level may give groups of
# their own, laid as spare_beside_lookup says.
if {[info exists spare_beside_lookup]} {
    foreach pair [lsort -integer [dict keys $lookups]] column $columns {
        lassign $column column_x0 column_x1
        lassign [dict get $lookups $pair] lookup_x0 lookup_x1
        foreach {x0 x1} [list $column_x0 [expr {$lookup_x0 - $macro_halo}] [expr {$lookup_x1 + $macro_halo}] $column_x1] {
            if {$x1 - $x0 >= $spare_cluster_width} {
                lappend areas [list "beside the lookup macros" [list $x0 $south_top $x1 [expr {$lookup_y1 + $macro_halo}]] $spare_beside_lookup]
            }
        }
    }
    lappend area_order "beside the lookup macros"
}

# Group centres. The staggered grid leaves no row point farther from a group than the circumradius
# of its triangles, and its outer rows stand in from the edges by no more than that allows.
set half_pitch [expr {$spare_column_pitch / 2}]
set reach [expr {($half_pitch ** 2 + $spare_row_pitch ** 2) / (2 * $spare_row_pitch)}]
set edge [expr {$spare_row_pitch - $reach}]
set targets {}
foreach entry $areas {
    lassign $entry name box layout
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set centres {}
    if {$layout eq "grid"} {
        set rows [expr {max(1, int(ceil(($height - 2 * $edge) / $spare_row_pitch)) + 1)}]
        set inset [expr {($height - ($rows - 1) * $spare_row_pitch) / 2}]
        set steps [expr {int(ceil($width / $half_pitch))}]
        set step [expr {$width / $steps}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set j [expr {$row % 2}]} {$j <= $steps} {incr j 2} {
                lappend centres [list [expr {$x0 + $j * $step}] [expr {$y0 + $inset + $row * $spare_row_pitch}]]
            }
        }
    } elseif {$layout eq "row"} {
        set count [expr {int(ceil($width / $spare_column_pitch))}]
        for {set k 0} {$k < $count} {incr k} {
            lappend centres [list [expr {$x0 + ($k + 0.5) * $width / $count}] [expr {($y0 + $y1) / 2}]]
        }
    } else {
        # an area wider than a column pitch, as the tag strip, takes staggered columns
        set count [expr {int(ceil($height / $spare_row_pitch))}]
        set lines [expr {max(1, int(ceil($width / $spare_column_pitch)))}]
        for {set line 0} {$line < $lines} {incr line} {
            set offset [expr {$lines > 1 ? 0.25 + 0.5 * ($line % 2) : 0.5}]
            for {set k 0} {$k < $count} {incr k} {
                lappend centres [list [expr {$x0 + ($line + 0.5) * $width / $lines}] [expr {$y0 + ($k + $offset) * $height / $count}]]
            }
        }
    }
    foreach centre $centres {
        lappend targets [list [lsearch -exact $area_order $name] $name $box {*}$centre]
    }
}

# groups numbered by area, then west to east, south to north (the sort is stable)
set targets [lsort -integer -index 0 [lsort -real -index 3 [lsort -real -index 4 $targets]]]

# cells of one group and the pins that the tie cells hold
proc master_width {master} {
    return [microns [[[ord::get_db] findMaster $master] getWidth]]
}
proc input_pins {master} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}
lassign $flop_pins data_pin output_pin clock_pin
set low_pin_count [expr {[llength $spare_flops] / 2}]
foreach {kind master} $spare_logic {
    incr low_pin_count [llength [input_pins $master]]
}
set tielo_count [expr {($low_pin_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tiehi_count [expr {([llength $spare_flops] / 2 + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set group_cells [concat $spare_flops $spare_gate]
for {set k 0} {$k < $tiehi_count} {incr k} {
    lappend group_cells tiehi$k [lindex $tie_high_cell 0]
}
for {set k 0} {$k < $tielo_count} {incr k} {
    lappend group_cells tielo$k [lindex $tie_low_cell 0]
}
lappend group_cells {*}$spare_logic {*}$spare_diode

# A group is packed first-fit into rows no longer than the cluster width.
proc pack {cells width} {
    set rows {}
    set lengths {}
    foreach {kind master} $cells {
        set size [master_width $master]
        set placed 0
        for {set r 0} {$r < [llength $rows]} {incr r} {
            if {[lindex $lengths $r] + $size <= $width + 1e-6} {
                lset rows $r [concat [lindex $rows $r] [list $kind $master]]
                lset lengths $r [expr {[lindex $lengths $r] + $size}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend rows [list $kind $master]
            lappend lengths $size
        }
    }
    return [list $rows [tcl::mathfunc::max {*}$lengths]]
}

# row segments and obstructions by row index
proc row_index {y} {
    return [expr {int(round(($y - $::core_y0) / $::row_height))}]
}
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [row_index [microns [$box yMin]]] [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
}
set obstructions [dict create]
proc obstruct {x0 y0 x1 y1} {
    set first [expr {max(0, int(floor(($y0 - $::core_y0) / $::row_height + 1e-6)))}]
    set last [expr {int(ceil(($y1 - $::core_y0) / $::row_height - 1e-6)) - 1}]
    for {set r $first} {$r <= $last} {incr r} {
        dict lappend ::obstructions $r [list $x0 $x1]
    }
}

# Via stacks under the straps and the ring's ends block the lower metals, so a group keeps a site
# clear of every supply shape above the rails. Macros and every blockage are kept out too, partial
# ones included, because the placement check fails a fixed cell under a partial blockage. The
# channels' groups so stand beside their channels.
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1 TopMetal2}} {
                continue
            }
            obstruct [expr {[microns [$box xMin]] - $site_width}] [microns [$box yMin]] \
                [expr {[microns [$box xMax]] + $site_width}] [microns [$box yMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    obstruct [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        obstruct [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    }
}

# a packed group fits with its lower-left corner at x, y if every row lies in one row segment, clear
proc fits {x y rows box} {
    lassign $box area_x0 area_y0 area_x1 area_y1
    set height [expr {[llength $rows] * $::row_height}]
    if {$y < $area_y0 - 1e-6 || $y + $height > $area_y1 + 1e-6} {
        return {}
    }
    set r0 [row_index $y]
    set orients {}
    for {set r 0} {$r < [llength $rows]} {incr r} {
        set length 0.0
        foreach {kind master} [lindex $rows $r] {
            set length [expr {$length + [master_width $master]}]
        }
        set x1 [expr {$x + $length}]
        if {$x < $area_x0 - 1e-6 || $x1 > $area_x1 + 1e-6} {
            return {}
        }
        set orient ""
        if {[dict exists $::segments [expr {$r0 + $r}]]} {
            foreach segment [dict get $::segments [expr {$r0 + $r}]] {
                lassign $segment segment_x0 segment_x1 segment_orient
                if {$x >= $segment_x0 - 1e-6 && $x1 <= $segment_x1 + 1e-6} {
                    set orient $segment_orient
                }
            }
        }
        if {$orient eq ""} {
            return {}
        }
        if {[dict exists $::obstructions [expr {$r0 + $r}]]} {
            foreach span [dict get $::obstructions [expr {$r0 + $r}]] {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x1} {
                    return {}
                }
            }
        }
        lappend orients $orient
    }
    return $orients
}

proc find_place {rows width target_x target_y box radius} {
    set height [expr {[llength $rows] * $::row_height}]
    set steps_x [expr {int($radius / $::site_width)}]
    set steps_y [expr {int($radius / $::row_height)}]
    set base_x [expr {$::core_x0 + round(($target_x - $width / 2 - $::core_x0) / $::site_width) * $::site_width}]
    set base_y [expr {$::core_y0 + round(($target_y - $height / 2 - $::core_y0) / $::row_height) * $::row_height}]
    set candidates {}
    for {set j -$steps_y} {$j <= $steps_y} {incr j} {
        for {set i -$steps_x} {$i <= $steps_x} {incr i 2} {
            set dx [expr {$i * $::site_width}]
            set dy [expr {$j * $::row_height}]
            lappend candidates [list [expr {hypot($dx, $dy)}] [expr {$base_x + $dx}] [expr {$base_y + $dy}]]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        set orients [fits $x $y $rows $box]
        if {[llength $orients]} {
            return [list $x $y $orients]
        }
    }
    return {}
}

proc spare_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# nets that every group joins
set clock_net [[$block findBTerm $main_clock] getNet]
set gates_on_clock 0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell && [[$iterm getMTerm] getName] eq $clock_gate_clock_pin} {
        incr gates_on_clock
    }
}
if {!$gates_on_clock} {
    error "no clock gate of the design is on $main_clock itself, so the spare gates would not be clocked as theirs"
}
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set unstitched_net [$block findNet scan_enable_low]
if {$enable_net eq "NULL" || $unstitched_net eq "NULL"} {
    error "no net on $scan_enable_port or no scan_enable_low net of the unstitched flops"
}

# place and connect the groups
set groups {}
set group 0
foreach target $targets {
    lassign $target rank area box target_x target_y
    # Where the area leaves no room, as in a channel, the group is packed narrower and placed at the
    # nearest free rows outside it.
    lassign $box x0 y0 x1 y1
    set available [expr {$x1 - $x0 - 2 * $site_width}]
    set core [list $core_x0 $core_y0 $core_x1 $core_y1]
    set place {}
    foreach {width bounds radius} [list [expr {min($spare_cluster_width, $available)}] $box $spare_search_radius \
        [expr {$spare_cluster_width / 2}] $core $spare_search_radius \
        [expr {$spare_cluster_width / 2}] $core [expr {2 * $spare_search_radius}]] {
        lassign [pack $group_cells $width] rows length
        set place [find_place $rows $length $target_x $target_y $bounds $radius]
        if {[llength $place]} {
            break
        }
    }
    if {![llength $place]} {
        error [format "no room for a spare group in the %s near %.1f, %.1f um" $area $target_x $target_y]
    }
    lassign $place x y orients
    set prefix [format spare_g%02d $group]
    set insts [dict create]
    for {set r 0} {$r < [llength $rows]} {incr r} {
        set cell_x $x
        foreach {kind master} [lindex $rows $r] {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
            if {$inst eq "NULL"} {
                error "instance ${prefix}_$kind exists already"
            }
            $inst setOrient [lindex $orients $r]
            $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round(($y + $r * $row_height) * $dbu)}]
            $inst setPlacementStatus FIRM
            dict set insts $kind $inst
            set cell_x [expr {$cell_x + [master_width $master]}]
        }
        dict lappend obstructions [expr {[row_index $y] + $r}] [list $x $cell_x]
    }

    # gated clock, then the flops on it with their own outputs as scan data until stitched
    # The gate's enable follows scan_en as its test enable does. Tied low, it would stop the spare
    # clock in every mode for the timer, which ignores the test enable, and the shift paths through
    # the spare flops would go untimed.
    set gate [dict get $insts [lindex $spare_gate 0]]
    connect $gate $clock_gate_clock_pin $clock_net
    connect $gate $scan_enable_pin $enable_net
    connect $gate GATE $enable_net
    set gated [spare_net ${prefix}_clk]
    connect $gate GCLK $gated
    set untouched {}
    set high_loads {}
    set low_loads {}
    set flop_index 0
    foreach {kind master} $spare_flops {
        set flop [dict get $insts $kind]
        connect $flop $clock_pin $gated
        connect $flop $scan_enable_pin $unstitched_net
        set output [spare_net ${prefix}_q$flop_index]
        connect $flop $output_pin $output
        connect $flop $scan_data_pin $output
        lappend low_loads [list $flop $data_pin]
        lappend high_loads [list $flop RESET_B]
        incr flop_index
    }
    foreach {kind master} $spare_logic {
        set inst [dict get $insts $kind]
        foreach pin [input_pins $master] {
            lappend low_loads [list $inst $pin]
        }
        lappend untouched $inst
    }
    lappend untouched [dict get $insts [lindex $spare_diode 0]]

    # ties, each holding a share of the pins
    foreach {tie_kind count cell loads} [list tielo $tielo_count $tie_low_cell $low_loads tiehi $tiehi_count $tie_high_cell $high_loads] {
        for {set k 0} {$k < $count} {incr k} {
            set tie [dict get $insts $tie_kind$k]
            set net [spare_net [expr {$tie_kind eq "tielo" ? "${prefix}_low$k" : "${prefix}_high$k"}]]
            connect $tie [lindex $cell 1] $net
            foreach load [lrange $loads [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
                connect {*}$load $net
            }
            lappend untouched $tie $net
        }
    }

    # The logic, ties, diode and tie nets are kept from every repair. The flops and the gate stay
    # free, because the tree builder stops at a clock pin under dont_touch, and only their fixed
    # places hold them.
    foreach object $untouched {
        $object setDoNotTouch 1
    }
    set centre_x [expr {$x + $length / 2}]
    set centre_y [expr {$y + [llength $rows] * $row_height / 2}]
    set shift [expr {hypot($centre_x - $target_x, $centre_y - $target_y)}]
    if {$shift > $spare_search_radius / 2} {
        report [format "%s in the %s lies %.1f um from its grid point %.1f, %.1f" $prefix $area $shift $target_x $target_y]
    }
    lappend groups [list $prefix $area $centre_x $centre_y [llength $rows]]
    incr group
}
global_connect
check_supplies

# groups by area, cells by master, area
set by_area [dict create]
foreach entry $groups {
    dict incr by_area [lindex $entry 1]
}
report "spare groups: [llength $groups], by area: $by_area"
report "group cells: [expr {[llength $group_cells] / 2}], ties: $tielo_count tielo and $tiehi_count tiehi, at most $spare_tie_fanout pins each"
set spare_counts [dict create]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match spare_g* [$inst getName]]} {
        dict incr spare_counts [$master getName]
        set spare_area [expr {$spare_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}
report "spare cells by master: [lsort -stride 2 $spare_counts]"
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
report [format "spare area %.0f um2: %.2f %% of the rows' %.0f um2, %.2f %% of the design's %.0f um2 of cells" \
    $spare_area [expr {100.0 * $spare_area / $row_area}] $row_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# largest distance from a row point to the nearest group, on a grid of 4 um along every row
set worst [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set x [expr {[microns [$box xMin]] + 2.0}]} {$x < [microns [$box xMax]]} {set x [expr {$x + 4.0}]} {
        set nearest 1e9
        foreach entry $groups {
            lassign $entry prefix area group_x group_y
            set distance [expr {hypot($x - $group_x, $y - $group_y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        set area "rows beside the macros"
        foreach entry $areas {
            lassign [lindex $entry 1] x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set area [lindex $entry 0]
                break
            }
        }
        if {![dict exists $worst $area] || $nearest > [lindex [dict get $worst $area] 0]} {
            dict set worst $area [list $nearest $x $y]
        }
    }
}
report [format "grid pitches %.0f x %.0f um, reach %.1f um inside the grid" $spare_column_pitch $spare_row_pitch $reach]
dict for {area entry} $worst {
    report [format "largest distance to a group, %s: %.1f um at %.1f, %.1f" $area {*}$entry]
}

# the record that later stages are checked against
set record [open $build_dir/reports/2_4_spares_cells.txt w]
foreach entry $groups {
    lassign $entry prefix area x y rows
    puts $record [format "group %s {%s} %.2f %.2f %d" $prefix $area $x $y $rows]
}
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set tied {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend tied [[$iterm getMTerm] getName] [$net getName]
        }
    }
    puts $record [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst isDoNotTouch] $tied]
}
close $record

report_utilization
save_stage 2_4_spares
close $report
