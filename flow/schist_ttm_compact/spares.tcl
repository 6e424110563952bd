# spare groups on a staggered grid over the standard-cell areas
set spare_column_pitch 170.0
set spare_row_pitch 147.0
set spare_cluster_width 37.0
set spare_search_radius 60.0
set spare_tie_fanout 8

# one group: names and masters
set spare_gate {gate sg13g2_slgcp_1}
set spare_flops {flop0 sg13g2_sdfrbp_1 flop1 sg13g2_sdfrbp_1}
set spare_logic {
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 nand3 sg13g2_nand3_1 nor3 sg13g2_nor3_1
    and2 sg13g2_and2_1 or2 sg13g2_or2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1
    inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buf0 sg13g2_buf_4 buf1 sg13g2_buf_4 delay sg13g2_dlygate4sd1_1
}
set spare_diode {diode sg13g2_antennanp}
