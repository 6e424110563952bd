source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and clock nets at about 1200 pixels across; signal wiring and supplies would hide them
save_image -resolution 2.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE)
