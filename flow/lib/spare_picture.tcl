source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The viewer can only highlight in its window, so the spares are drawn apart: the layout, the spare
# cells alone and the empty outline, which flow/lib/spare_overlay.py lays over each other.
set options [list -resolution 2.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false}]
save_image {*}$options $::env(PICTURE_BASE)

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        incr spares
    } else {
        odb::dbInst_destroy $inst
    }
}
if {$spares == 0} {
    error "no spare cells in $::env(PICTURE_DEF)"
}
puts "spare cells drawn: $spares"
save_image {*}$options $::env(PICTURE_SPARES)

foreach inst [[ord::get_db_block] getInsts] {
    odb::dbInst_destroy $inst
}
save_image {*}$options $::env(PICTURE_EMPTY)
