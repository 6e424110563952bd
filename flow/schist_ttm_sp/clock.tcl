set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins leave the register tree and get a branch of their own after it. The single-port
# lookup macros have A_CLK alone, the histograms A_CLK and B_CLK.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# The kit's fanout limit of 8 binds every level of the tree, so leaf clusters hold eight sinks at most.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr $clock_ndr {*}[tool_options clock_tree_synthesis]

# The macros are clocked ahead of the registers by a branch of their own from the clock port: a
# trunk buffer in the pair band and one buffer per column for the three clock pins of its two macros.
# The time gained goes to the read path from A_DOUT and to hold at the macro inputs. It comes out of
# setup at the macro inputs, which the macros' negative setup times leave with nanoseconds to spare.
proc place_buffer {master name x y input_net output_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer getFirstOutput] connect $output_net
    foreach input [$buffer getITerms] {
        if {[$input isInputSignal]} {
            $input connect $input_net
        }
    }
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px / double([llength $iterms])}]
        set y [expr {$y + $py / double([llength $iterms])}]
    }
    return [list $x $y]
}

set columns {}
foreach {iterm net} $sram_pins {
    regexp $pair_pattern [[$iterm getInst] getName] -> pair
    dict lappend columns $pair $iterm
}
set port_net [[$block findBTerm $main_clock] getNet]
set trunk_net [odb::dbNet_create $block sram_clock_trunk]
$trunk_net setSigType CLOCK
place_buffer $sram_trunk_buffer sram_clock_trunk_buffer {*}[centre [lmap {iterm net} $sram_pins {set iterm}]] \
    $port_net $trunk_net
dict for {pair iterms} $columns {
    set net [odb::dbNet_create $block sram_clock_$pair]
    $net setSigType CLOCK
    place_buffer $sram_column_buffer sram_clock_buffer_$pair {*}[centre $iterms] $trunk_net $net
    foreach iterm $iterms {
        $iterm connect $net
    }
}
