# The STATUS.TAGS_LOST change as spare cells, for flow/lib/metal_eco.tcl.
#
# cell NAME MASTER ANCHOR {PIN NET ...}: a spare gate of that master nearest to ANCHOR
# flop NAME ANCHOR D: a spare flop nearest to ANCHOR, whose output net is q:NAME
# rewire INSTANCE PIN NET: an existing pin moved to another net
#
# A net is gate:INSTANCE (the enable of a clock gate), q:REGISTER (a register's output net, by the
# register's name in the RTL), d:INSTANCE (the net on a flop's data pin before the change), high
# (the tie-high net of the spare's own group) or a new net by its name. An anchor is an instance of
# the database, a list of them for their centre, or eco:NAME for a cell placed before.
# Names are written without escapes, and an instance pattern may hold * and must match exactly one.

# stall drops, one register a pair of channels, next to the capture's drop counters
for {set pair 0} {$pair < 4} {incr pair} {
    set even "u_capture.g_stall\[[expr {2 * $pair}]\].u_gate.u_gate"
    set odd "u_capture.g_stall\[[expr {2 * $pair + 1}]\].u_gate.u_gate"
    cell stall_or$pair sg13g2_or2_1 [list $even $odd] [list A gate:$even B gate:$odd X stall_lost_next$pair]
    flop stall_lost$pair eco:stall_or$pair stall_lost_next$pair
}

# pair queue drops, one register a pair, next to the pair's drop counter
for {set pair 0} {$pair < 4} {incr pair} {
    set gate "g_pair\[$pair\].u_pair.u_drop_gate.u_gate"
    flop queue_lost$pair $gate gate:$gate
}

# Late and overflow drops of four reorder queues for each register, as one group's OR8: the
# O21AI with its B1 tied high is a NOR2.
for {set half 0} {$half < 2} {incr half} {
    set gates {}
    for {set queue [expr {4 * $half}]} {$queue < 4 * $half + 4} {incr queue} {
        foreach kind {late overflow} {
            lappend gates "g_queue\[$queue\].u_queue.u_${kind}_gate.u_gate"
        }
    }
    set strobes [lmap gate $gates {string cat gate: $gate}]
    cell reorder_flop_side$half sg13g2_nand3_1 $gates \
        [list A reorder_none_a$half B reorder_none_b$half C reorder_none_c$half Y reorder_lost_next$half]
    cell reorder_nor_a$half sg13g2_nor3_1 eco:reorder_flop_side$half \
        [list A [lindex $strobes 0] B [lindex $strobes 1] C [lindex $strobes 2] Y reorder_none_a$half]
    cell reorder_nor_b$half sg13g2_nor2_1 eco:reorder_flop_side$half \
        [list A [lindex $strobes 3] B [lindex $strobes 4] Y reorder_none_b$half]
    cell reorder_any$half sg13g2_or2_1 eco:reorder_flop_side$half \
        [list A [lindex $strobes 5] B [lindex $strobes 6] X reorder_some$half]
    cell reorder_nor_c$half sg13g2_o21ai_1 eco:reorder_flop_side$half \
        [list A1 reorder_some$half A2 [lindex $strobes 7] B1 high Y reorder_none_c$half]
    flop reorder_lost$half eco:reorder_flop_side$half reorder_lost_next$half
}

# clear in the last cycle of a write of STATUS with bit 1 set: wait count 1, address 0x006
set registers {u_registers.wait_count_q[0]*}
cell clear_nor_a sg13g2_nor3_1 $registers {A q:u_registers.address_q[0] B q:u_registers.address_q[3] C q:u_registers.address_q[4] Y address_low_a}
cell clear_nor_b sg13g2_nor3_1 $registers {A q:u_registers.address_q[5] B q:u_registers.address_q[6] C q:u_registers.address_q[7] Y address_low_b}
cell clear_nor_c sg13g2_nor3_1 $registers {A q:u_registers.address_q[8] B q:u_registers.address_q[9] C q:u_registers.address_q[10] Y address_low_c}
cell clear_nor_d sg13g2_nor2_1 $registers {A q:u_registers.address_q[11] B q:u_registers.wait_count_q[1] Y address_low_d}
cell clear_nand_a sg13g2_nand3_1 $registers {A address_low_a B address_low_b C address_low_c Y address_high_a}
cell clear_nand_b sg13g2_nand3_1 $registers {A address_low_d B q:u_registers.address_q[1] C q:u_registers.address_q[2] Y address_high_b}
cell status_select sg13g2_nor2_1 $registers {A address_high_a B address_high_b Y status_selected}
cell status_done sg13g2_and2_1 $registers {A status_selected B q:u_registers.wait_count_q[0] X status_done}
cell clear_nand sg13g2_nand3_1 $registers {A status_done B q:u_registers.write_q C q:u_registers.table_wdata_q[1] Y status_clear_n}

# any first-level register set
cell any_nor_a sg13g2_nor3_1 $registers {A q:stall_lost0 B q:stall_lost1 C q:stall_lost2 Y lost_none_a}
cell any_nor_b sg13g2_nor3_1 $registers {A q:stall_lost3 B q:queue_lost0 C q:queue_lost1 Y lost_none_b}
cell any_nor_c sg13g2_nor3_1 $registers {A q:queue_lost2 B q:queue_lost3 C q:reorder_lost0 Y lost_none_c}
cell any_nand sg13g2_nand3_1 $registers {A lost_none_a B lost_none_b C lost_none_c Y lost_some}
cell any_or sg13g2_or2_1 $registers {A lost_some B q:reorder_lost1 X lost_any}

# the status bit holds until cleared
flop tags_lost $registers tags_lost_next
cell status_hold sg13g2_a21oi_1 eco:tags_lost {A1 q:tags_lost A2 status_clear_n B1 lost_any Y tags_lost_next_n}
cell status_next sg13g2_inv_1 eco:tags_lost {A tags_lost_next_n Y tags_lost_next}

# read word bit 1 at address 0x006, taken in the same cycle as the rest of the word
set read_hold {u_registers.read_hold_q[1]*}
cell read_select sg13g2_and2_1 $read_hold {A status_done B q:tags_lost X read_status}
cell read_merge sg13g2_or2_1 $read_hold [list A d:$read_hold B read_status X read_hold_next1]
rewire $read_hold D read_hold_next1
