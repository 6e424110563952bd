source flow/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc fail {text} {
    lappend ::failures $text
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc overlap {low1 high1 low2 high2} {
    return [expr {$low1 < $high2 && $low2 < $high1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# outline and utilization
set die_w [um [$die dx]]
set die_h [um [$die dy]]
if {abs($die_w / $die_h - $aspect) > 0.001} {
    fail [format "die %.2f x %.2f um is not %g:1" $die_w $die_h $aspect]
}
# spare cells are left out of the design's utilization and shown beside it
set cell_area 0.0
set spare_area 0.0
set spares 0
set macro_area 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict lappend macros [$master getName] $inst
    } elseif {[string match spare_g* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_*df* [$master getName]]} {
        lappend flops $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $target_utilization) > 0.01} {
    fail [format "utilization %.2f %% is not %.0f %% +-1" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# macro rows, columns and orientation
proc by_pair {insts} {
    set keyed [lmap inst $insts {regexp $::pair_pattern [$inst getName] -> pair; list $pair $inst}]
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}
set hist [by_pair [dict get $macros $hist_master]]
set lut [by_pair [dict get $macros $lut_master]]
if {[llength $hist] != 4 || [llength $lut] != 4 || [dict size $macros] != 2} {
    fail "macros are not four $hist_master and four $lut_master"
}
set column_edges {}
for {set pair 0} {$pair < 4} {incr pair} {
    set upper [[lindex $hist $pair] getBBox]
    set lower [[lindex $lut $pair] getBBox]
    if {[[lindex $hist $pair] getOrient] ne $hist_orient || [[lindex $lut $pair] getOrient] ne $lut_orient} {
        fail "pair $pair macros are not in $hist_orient and $lut_orient"
    }
    if {[$upper yMin] != [[[lindex $hist 0] getBBox] yMin] || [$lower yMin] != [[[lindex $lut 0] getBBox] yMin]} {
        fail "pair $pair macros are out of their rows"
    }
    if {[um [expr {[$core yMax] - [$upper yMax]}]] > $macro_halo + 4 || ![overlap [$upper xMin] [$upper xMax] [$lower xMin] [$lower xMax]]} {
        fail "pair $pair histogram macro is not at the north edge above its lookup macro"
    }
    set band [um [expr {[$upper yMin] - [$lower yMax]}]]
    if {abs($band - $pair_band_height) > 4} {
        fail [format "pair band of column %d is %.1f um" $pair $band]
    }
    lappend column_edges [expr {min([$upper xMin], [$lower xMin])}] [expr {max([$upper xMax], [$lower xMax])}]
}

# channels, tag strip and keep-outs
for {set pair 1} {$pair < 4} {incr pair} {
    set west [lindex $column_edges [expr {2 * $pair - 1}]]
    set east [lindex $column_edges [expr {2 * $pair}]]
    if {[um [expr {$east - $west}]] < $min_channel_width} {
        fail [format "channel west of column %d is %.1f um" $pair [um [expr {$east - $west}]]]
    }
    set kept 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {([$blockage isSoft] || [$blockage getMaxDensity] > 0) && [$box xMin] <= $west && [$box xMax] >= $east} {
            set kept 1
        }
    }
    if {!$kept} {
        fail "no soft or partial blockage over the channel west of column $pair"
    }
}
set strip [um [expr {[$core xMax] - [lindex $column_edges end]}]]
if {$strip < $tag_strip_width - 1} {
    fail [format "tag strip east of column 3 is %.1f um" $strip]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $hist $lut] {
    set box [$inst getBBox]
    set kept 0
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$keep xMin] <= [$box xMin] - $halo && [$keep xMax] >= [$box xMax] + $halo \
            && [$keep yMin] <= [$box yMin] - $halo && [$keep yMax] >= min([$box yMax] + $halo, [$core yMax])} {
            set kept 1
        }
    }
    if {!$kept} {
        fail "no keep-out of $macro_halo um around [$inst getName]"
    }
}

# pins: side, order and layer
proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
set north {}
for {set channel 0} {$channel < 8} {incr channel} {
    lappend north "tdc_valid\[$channel\]" {*}[bus tdc_code [expr {8 * $channel}] [expr {8 * $channel + 7}]]
    if {$channel == 3} {
        lappend north core_clk epoch
    }
}
lappend north tag_valid tag_ready tag_flag {*}[bus tag_channel 0 2] {*}[bus tag_time 0 47]
set west [concat {reg_clk reg_rst_n reg_req reg_write} [bus reg_addr 0 11] [bus reg_wdata 0 31] \
    {reg_ack} [bus reg_rdata 0 31] {core_rst_n test_mode scan_en} [bus scan_in 0 7] [bus scan_out 0 7]]

proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set allowed {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend allowed [$layer getName]
    }
}
set low [lsearch $allowed [lindex $signal_layers 0]]
set high [lsearch $allowed [lindex $signal_layers 1]]
set allowed [lrange $allowed $low $high]
if {$allowed ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    fail "signal layers are set to $allowed"
}
set previous {}
set previous_name {}
foreach name $north {
    lassign [pin_box $name] layer x0 y0 x1 y1
    if {$layer eq "" || $y1 != [$die yMax] || $layer ni $allowed} {
        fail "$name is not on the north edge on Metal1 to Metal5"
    } elseif {$previous ne "" && $x0 <= $previous} {
        fail "$name is not east of $previous_name on the north edge"
    }
    set previous $x0
    set previous_name $name
    if {[regexp {^tdc_(valid\[|code\[)([0-9]+)} $name -> kind bit]} {
        set pair [expr {$kind eq "valid\[" ? $bit / 2 : $bit / 16}]
        if {$x0 < [lindex $column_edges [expr {2 * $pair}]] || $x1 > [lindex $column_edges [expr {2 * $pair + 1}]]} {
            fail "$name is not above column $pair"
        }
    } elseif {[string match tag_* $name] && $x0 < [lindex $column_edges end]} {
        fail "$name is not above the tag strip"
    }
}
set previous {}
set previous_name {}
foreach name $west {
    lassign [pin_box $name] layer x0 y0 x1 y1
    if {$layer eq "" || $x0 != [$die xMin] || $layer ni $allowed} {
        fail "$name is not on the west edge on Metal1 to Metal5"
    } elseif {$previous ne "" && $y1 >= $previous} {
        fail "$name is not south of $previous_name on the west edge"
    }
    set previous $y0
    set previous_name $name
}
if {[llength [$block getBTerms]] != [llength $north] + [llength $west] + 2} {
    fail "the ports are not the [llength $north] north and [llength $west] west pins and two supplies"
}

# supply shapes stay off TopMetal2, signal wires within Metal1 to Metal5
proc shape_layer {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getName]
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                fail "pin [$bterm getName] is on TopMetal2"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[shape_layer $box] eq "TopMetal2"} {
                fail "[$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        foreach layer [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
            if {$layer ni $allowed} {
                fail "[$net getName] is routed on $layer"
            }
        }
    }
}

# scan: every flop in a chain from scan_in[k] to scan_out[k], no clock change without a lockup latch
foreach inst $flops {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins]} {
        fail "[$inst getName] is not a scan flop"
    }
}
proc clock_root {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isOutputSignal]} {
                continue
            }
            if {[$master getName] eq $::clock_gate_cell} {
                set next [[[$iterm getInst] findITerm $::clock_gate_clock_pin] getNet]
            } elseif {[lsearch -exact [lmap pattern $::repeater_cells {string match $pattern [$master getName]}] 1] >= 0} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}
lassign $flop_pins data_pin output_pin clock_pin
lassign $scan_gate gate_cell gate_data gate_enable gate_output
set lengths {}
set stitched 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set net [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
    set count 0
    set clock ""
    set lockup 0
    while {$count <= [llength $flops]} {
        set next ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq $scan_data_pin && $master in [dict values $scan_twins]) \
                || ($pin eq [lindex $lockup_latch_pins 0] && $master eq $lockup_latch_cell) \
                || ($pin eq $gate_data && $master eq $gate_cell)} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        set master [[$next getMaster] getName]
        if {$master eq $gate_cell} {
            set net [[$next findITerm $gate_output] getNet]
            continue
        }
        if {$master eq $lockup_latch_cell} {
            set lockup 1
            set net [[$next findITerm [lindex $lockup_latch_pins 3]] getNet]
            continue
        }
        set root [clock_root [[$next findITerm $clock_pin] getNet]]
        if {$clock ne "" && $root ne $clock && !$lockup} {
            fail "chain $k passes from $clock to $root without a lockup latch"
        }
        set clock $root
        set lockup 0
        incr count
        set net [[$next findITerm $output_pin] getNet]
    }
    if {"$scan_out_port\[$k\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
        fail "chain $k does not end at $scan_out_port\[$k\]"
    }
    lappend lengths $count
    incr stitched $count
}
if {$stitched != [llength $flops] || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains of $lengths flops do not hold all [llength $flops] flops evenly"
}

puts [format "utilization %.2f %% without spares, %d spare cells of %.0f um2 add %.2f %%, die %.2f x %.2f um, chains %s" \
    [expr {100 * $utilization}] $spares $spare_area [expr {100 * $spare_area / ([um [$core dx]] * [um [$core dy]])}] $die_w $die_h $lengths]
foreach text $failures {
    puts "FAIL: $text"
}
if {[llength $failures]} {
    puts "floorplan check failed: [llength $failures] findings in $::env(CHECK_DEF)"
    exit 1
}
puts "floorplan check passed: $::env(CHECK_DEF)"
