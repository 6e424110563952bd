source $::env(FLOW_DIR)/lib/common.tcl
start_report 3_2_resize
open_stage 3_place

set_wire_values
read_constraints $::env(SDC_FILE)
set_design_limits
estimate_parasitics -placement

# Each tied pin gets its own tie cell. Synthesis ties the reset of every flop without one to a
# single cell, which would otherwise need a buffer tree across the die.
repair_tie_fanout [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# port buffers, then slew, load, fanout and long wires
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The scan outputs are constant under the case analysis of the functional mode, so buffer_ports
# passes over them. They switch while shifting and get their buffer here.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq $port_buffer_cell} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] port_buffer_$port_buffers]
    set inner [odb::dbNet_create $block port_buffer_input_$port_buffers]
    $driver disconnect
    $driver connect $inner
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $inner
        }
    }
    [$buffer getFirstOutput] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax]))}] \
        [expr {max([$core yMin], min([$box yMin], [$core yMax]))}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
report "buffers added on ports that buffer_ports left out: $port_buffers"
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin \
    {*}[tool_options repair_design]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_limits
report_utilization
report_placed_timing

save_stage 3_2_resize
close $report
