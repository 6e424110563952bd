set check "hold buffers"
source checks/layout.tcl
set block [read_layout $::env(CHECK_LAYOUT)]
set prefix $::env(HOLD_CELL_PREFIX)
set limit_pct 8.0

# Hold repair names the cells it inserts by its prefix, and it may also turn a buffer that was there into a
# delay cell. Delay cells are kept from synthesis and every other repair, so each one counts as hold area.
# Spare cells, the spare delay cells among them, are counted apart.
set cell_area 0.0
set hold_area 0.0
set named 0
set delays 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
        continue
    }
    if {[string match spare_g* [$inst getName]]} {
        incr spares
        continue
    }
    set area [um2 [$master getWidth] [$master getHeight]]
    set cell_area [expr {$cell_area + $area}]
    set is_named [string match $prefix* [$inst getName]]
    set is_delay [string match sg13g2_dlygate* [$master getName]]
    if {$is_named || $is_delay} {
        set hold_area [expr {$hold_area + $area}]
        incr named $is_named
        incr delays [expr {$is_delay && !$is_named}]
    }
}
if {$cell_area <= 0} {
    stop "no standard cells in $::env(CHECK_LAYOUT)"
}

# a layout without any hold cell is taken as one from before hold repair
if {$named + $delays == 0} {
    stop "no cell named $prefix* and no delay cell, so hold repair has not run on $::env(CHECK_LAYOUT)"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%.2f %% of standard-cell area (%.0f of %.0f um2 in %d inserted cells and %d delay cells), limit %.0f %%, %d spare cells apart" \
    $share $hold_area $cell_area $named $delays $limit_pct $spares]
if {$share >= $limit_pct} {
    stop $figure
}
puts "PASS $check: $figure"
