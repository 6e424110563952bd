source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the nets that the change routed, from its list; every other signal wire is taken out of this copy
set changed [dict create]
set changes [open $::env(PICTURE_CHANGES)]
while {[gets $changes line] >= 0} {
    if {[regexp {^net (\S+)$} $line -> name]} {
        dict set changed $name 1
    }
}
close $changes
if {![dict size $changed]} {
    error "no changed nets in $::env(PICTURE_CHANGES)"
}
set drawn 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[dict exists $changed [$net getName]] && ![string match spare_g*_low* [$net getName]]} {
        incr drawn
    } else {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "changed nets drawn: $drawn"

save_image -resolution 2.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE)
