source $::env(FLOW_DIR)/lib/common.tcl
start_report 2_2_scan
open_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# one tie holds every scan enable low until the chains are stitched
lassign $tie_low_cell tie_master tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_enable_tie]
set tie_net [odb::dbNet_create $block scan_enable_low]
[$tie findITerm $tie_pin] connect $tie_net

# the masters differ in pin count, so each flop is built anew under its own name
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm $scan_enable_pin] connect $tie_net
    # the flop holds its own value while shifting until it joins a chain
    [$scan findITerm $scan_data_pin] connect [dict get $nets Q]
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "flops left without a scan twin: [lrange $plain 0 9]"
}

report "flops replaced by scan flops: $swapped"
report_utilization
save_stage 2_2_scan
close $report
