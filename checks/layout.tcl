source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

proc stop {text} {
    puts "FAIL $::check: $text"
    exit 1
}

proc read_layout {path} {
    if {![file exists $path]} {
        stop "no layout $path"
    }
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        read_def $path
    }
    return [ord::get_db_block]
}

proc um2 {width height} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {$width / double($dbu) * $height / double($dbu)}]
}

# fill and decap cells hold no logic, so they are not standard-cell area
proc is_logic {master} {
    return [expr {![$master isBlock] && ![$master isFiller] && ![string match *decap* [$master getName]]}]
}
