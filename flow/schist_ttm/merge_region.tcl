source $::env(FLOW_DIR)/lib/common.tcl
start_report merge_region
open_stage 2_3_power_grid
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set merge_region_pattern {^(g_queue|u_merge)}
set merge_region_density $::env(MERGE_REGION_DENSITY)

# merge registers by name, then every gate whose loads are all in the group
set members [dict create]
set work {}
foreach inst [$block getInsts] {
    if {[regexp $merge_region_pattern [$inst getName]]} {
        dict set members [$inst getName] 1
        lappend work $inst
    }
}
set registers [dict size $members]
while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set candidate [$driver getInst]
            set master [$candidate getMaster]
            if {[dict exists $members [$candidate getName]] || [$master isBlock] || [$master isSequential]} {
                continue
            }
            set inside 1
            foreach output [$candidate getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set load_net [$output getNet]
                if {[llength [$load_net getBTerms]]} {
                    set inside 0
                }
                foreach load [$load_net getITerms] {
                    if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                        set inside 0
                    }
                }
            }
            if {$inside} {
                dict set members [$candidate getName] 1
                lappend work $candidate
            }
        }
    }
}

set member_area 0.0
foreach name [dict keys $members] {
    set master [[$block findInst $name] getMaster]
    set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# South-east corner, under the tag pins, with the tag strip above it up to the histogram row's
# halo. The south region ends at the lookup row's halo.
set south_top $core_y1
set macro_x1 $core_x0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set south_top [expr {min($south_top, [microns [$box yMin]] - $macro_halo)}]
        set macro_x1 [expr {max($macro_x1, [microns [$box xMax]] + $macro_halo)}]
    }
}
set strip_area [expr {($core_x1 - $macro_x1) * ($core_y1 - $south_top)}]
set region_width [expr {($member_area / $merge_region_density - $strip_area) / ($south_top - $core_y0)}]
set region_x0 [expr {max($core_x0, $core_x1 - $region_width)}]

set region [odb::dbRegion_create $block merge_region]
$region setRegionType INCLUSIVE
set dbu [$block getDefUnits]
odb::dbBox_create $region [expr {round($region_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($south_top * $dbu)}]
odb::dbBox_create $region [expr {round($macro_x1 * $dbu)}] [expr {round($south_top * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
set group [odb::dbGroup_create $region merge_group]
foreach name [dict keys $members] {
    $group addInst [$block findInst $name]
}
report [format "merge region x %.1f to %.1f um below y %.1f um, and x %.1f to %.1f um above: %d registers and %d gates, %.0f um2 at %.0f%%" \
    $region_x0 $core_x1 $south_top $macro_x1 $core_x1 $registers [expr {[dict size $members] - $registers}] $member_area \
    [expr {100.0 * $member_area / (($core_x1 - $region_x0) * ($south_top - $core_y0) + $strip_area)}]]

save_stage 2_3_power_grid
close $report
