# The single-port lookup derivative: the compact derivative's design, pins, kit update and period in
# 2,200,000 um2, with single-port lookup macros (specification, section Single-port lookup derivative).
# Everything not set here is the compact derivative's (flow/schist_ttm_compact).
set sp_dir [file dirname [file normalize [info script]]]
source [file join $sp_dir .. schist_ttm_compact setup.tcl]

# lookup macros: the views that release 1.0's setup takes from the master, taken again
set lut_master RM_IHPSG13_1P_512x16_c2_bm_bist
set macro_lefs [lmap master [list $hist_master $lut_master] {string cat $kit_dir/sg13g2_sram/lef/$master.lef}]
set cell_gds [list [lindex $cell_gds 0] {*}[lmap master [list $hist_master $lut_master] {string cat $kit_dir/sg13g2_sram/gds/$master.gds}]]
dict for {name files} $corner_libraries {
    if {![regexp "/${hist_master}_(\[^/\]+)\\.lib\$" [lindex $files 1] -> sram_corner]} {
        error "no SRAM corner in the $name libraries: $files"
    }
    dict set corner_libraries $name [list [lindex $files 0] \
        {*}[lmap master [list $hist_master $lut_master] {string cat $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib}]]
}
set liberty_files [dict get $corner_libraries slow]

# outline: 2:1 within the area goal
set die_area {0 0 2097.6 1048.8}
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    set die_area $::env(DIE_AREA)
}
set die_area_limit 2200000.0
if {([lindex $die_area 2] - [lindex $die_area 0]) * ([lindex $die_area 3] - [lindex $die_area 1]) > $die_area_limit} {
    error "die $die_area exceeds $die_area_limit um2"
}

# starting utilization that the outline gives, at the floorplan
set target_utilization 0.70

# macro rows and channels
# The histogram row alone sets the width, so its gaps carry only the TDC nets down to the band and
# stay halo-wide. Each lookup macro stands at its column's west side and opens the rows east of it.
set pair_band_height 150.0
set channel_widths {20.0 20.0 20.0}
set min_channel_width 19.5
set west_width_target 50.0
set tag_strip_width 225.0
set lut_column_side west
