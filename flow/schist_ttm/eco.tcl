# technology update applied to the frozen database
set eco_withdrawn_cells {sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux4_1 sg13g2_dlygate4sd3_1}
set eco_capacitance_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set eco_capacitance_scale 1.12
