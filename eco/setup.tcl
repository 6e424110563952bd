source [file join [file dirname [file normalize [info script]]] .. flow schist_ttm setup.tcl]

# late kit update
set withdrawn_cells {sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux4_1 sg13g2_dlygate4sd3_1}
set dont_use_cells [concat $dont_use_cells $withdrawn_cells]
set update_capacitance_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set update_capacitance_scale 1.12

# Sign-off takes a corner's own rules as they are, without the spread that it puts on the kit's
# rules, so each corner gets the spread and the update in one file. The flow spreads the nominal
# file by corner itself.
set nominal_extraction_rules $extraction_rules
set eco_build_dir build/eco
set rules_spread [dict create max [dict get $corner_capacitance_scale slow] nom 1.0 min [dict get $corner_capacitance_scale fast]]
set update_extraction_rules $eco_build_dir/kit/rcx_patterns_update_nom.rules

# Hold is repaired only where sign-off would read a miss. The flow reads hold up to 45 ps more
# optimistically than sign-off at the scan inputs (run eco-1), so its margin is 50 ps.
set eco_hold_margin 0.05

# frozen database
set frozen_dir build/schist_ttm
set frozen_database $frozen_dir/6_final.odb

# Each withdrawn gate becomes a two-input gate that drives a complex gate, and the complex gate
# takes the withdrawn instance's name and place. XOR is !(A & B | !(A | B)), XNOR is !((A | B) & !(A & B)).
set replacements {
    sg13g2_xor2_1 {
        output X
        first {sg13g2_nor2_1 A B Y}
        second {sg13g2_a21oi_1 A1 A2 B1 Y}
    }
    sg13g2_xnor2_1 {
        output Y
        first {sg13g2_nand2_1 A B Y}
        second {sg13g2_o21ai_1 A1 A2 B1 Y}
    }
}
