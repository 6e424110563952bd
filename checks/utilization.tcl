set check utilization
source checks/layout.tcl
set block [read_layout $::env(CHECK_LAYOUT)]
set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]
if {$core_area <= 0} {
    stop "no core area in $::env(CHECK_LAYOUT)"
}

# spare cells are judged apart from the design's
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[is_logic $master] && [string match spare_g* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[is_logic $master]} {
        set cell_area [expr {$cell_area + $area}]
    } else {
        continue
    }
    set box [$inst getBBox]
    if {[$inst isPlaced] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
        lappend outside [$inst getName]
    }
}
if {[llength $outside]} {
    stop "[lindex $outside 0] lies outside the core, and [expr {[llength $outside] - 1}] more cells"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "%.2f %% = (%.0f cells + %.0f macros) / %.0f um2 core" $utilization $cell_area $macro_area $core_area]

# Only the floorplan is held to the starting value, which set the outline. The outline is rounded to whole
# rows and sites and the netlist moves with later changes, so one point either way is accepted.
if {$::env(CHECK_STAGE) eq "floorplan"} {
    set target [expr {100.0 * $target_utilization}]
    if {abs($utilization - $target) > 1.0} {
        stop [format "%s, not %.0f %% +-1" $figure $target]
    }
    append figure [format ", starting value %.0f %% +-1" $target]
}
append figure [format ", spares %.0f um2 (%.2f %% more)" $spare_area [expr {100.0 * $spare_area / $core_area}]]
puts "PASS $check: $figure"
