source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
