module lookup_pins(core_clk, rst_n, read_req, read_addr, write_req, write_hold, write_addr, write_data,
    lookup_data);
  input core_clk;
  input rst_n;
  input [1:0] read_req;
  input [8:0] read_addr;
  input [1:0] write_req;
  input [1:0] write_hold;
  input [8:0] write_addr;
  input [15:0] write_data;
  output [31:0] lookup_data;
  wire _tie_hi_;
  wire _tie_lo_;
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire [2:0] \g_pair[0].u_pair.port_addr ;
  wire [2:0] \g_pair[1].u_pair.port_addr ;
  wire \g_pair[0].u_pair.read_valid ;
  wire \g_pair[1].u_pair.read_valid ;
  wire \g_pair[0].u_pair.access_valid ;
  wire \g_pair[1].u_pair.access_valid ;
  wire \g_pair[0].u_pair.access_write ;
  wire \g_pair[1].u_pair.access_write ;
  wire \g_pair[1].u_pair.port_write ;
  wire [15:0] \g_pair[0].u_pair.read_data ;
  wire [15:0] \g_pair[1].u_pair.read_data ;
  wire [15:0] \g_pair[0].u_pair.port_data ;
  wire [15:0] \g_pair[1].u_pair.port_data ;
  assign lookup_data = { \g_pair[1].u_pair.read_data , \g_pair[0].u_pair.read_data  };
  assign \g_pair[1].u_pair.port_write  = _005_;

  // the access register of pair 0 is reset from the port
  sg13g2_dfrbpq_1 \g_pair[0].u_pair.access_valid$_DFF_PN0_  (
    .Q(\g_pair[0].u_pair.access_valid ),
    .CLK(core_clk),
    .D(write_req[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \g_pair[0].u_pair.access_write$_DFF_PP_  (
    .Q(\g_pair[0].u_pair.access_write ),
    .CLK(core_clk),
    .D(write_hold[0]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_dfrbpq_1 \g_pair[0].u_pair.read_valid$_DFF_PP_  (
    .Q(\g_pair[0].u_pair.read_valid ),
    .CLK(core_clk),
    .D(read_req[0]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_dfrbpq_1 \g_pair[0].u_pair.port_addr[0]$_DFF_PP_  (
    .Q(\g_pair[0].u_pair.port_addr [0]),
    .CLK(core_clk),
    .D(write_addr[0]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_dfrbpq_1 \g_pair[0].u_pair.port_addr[1]$_DFF_PP_  (
    .Q(\g_pair[0].u_pair.port_addr [1]),
    .CLK(core_clk),
    .D(write_addr[1]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_dfrbpq_1 \g_pair[0].u_pair.port_addr[2]$_DFF_PP_  (
    .Q(\g_pair[0].u_pair.port_addr [2]),
    .CLK(core_clk),
    .D(write_addr[2]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_nand2_1 _010_ (
    .Y(_000_),
    .A(\g_pair[0].u_pair.access_valid ),
    .B(write_hold[1])
  );
  sg13g2_and2_1 _011_ (
    .X(_001_),
    .A(_000_),
    .B(\g_pair[0].u_pair.access_write )
  );
  sg13g2_buf_2 _012_ (
    .X(_002_),
    .A(\g_pair[0].u_pair.read_valid )
  );
  RM_IHPSG13_2P_512x16_c2_bm_bist \g_pair[0].u_pair.u_lut.u_macro  (
    .A_DLY(_tie_hi_),
    .A_ADDR(read_addr),
    .A_WEN(_tie_lo_),
    .A_REN(_002_),
    .A_MEN(_002_),
    .A_BM(16'h0000),
    .A_CLK(core_clk),
    .A_DIN({ _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_, _tie_lo_ }),
    .A_BIST_EN(1'b0),
    .A_BIST_ADDR(9'h000),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_BM(16'h0000),
    .A_BIST_CLK(_tie_lo_),
    .A_BIST_DIN(16'h0000),
    .A_DOUT(\g_pair[0].u_pair.read_data ),
    .B_DLY(_tie_hi_),
    .B_ADDR({ 6'b000000, \g_pair[0].u_pair.port_addr [2:0] }),
    .B_WEN(_001_),
    .B_REN(_tie_lo_),
    .B_MEN(\g_pair[0].u_pair.access_write ),
    .B_BM({ 16{ _tie_hi_ } }),
    .B_CLK(core_clk),
    .B_DIN(write_data),
    .B_BIST_EN(_tie_lo_),
    .B_BIST_ADDR({ 9{ _tie_lo_ } }),
    .B_BIST_WEN(_tie_lo_),
    .B_BIST_REN(_tie_lo_),
    .B_BIST_MEN(_tie_lo_),
    .B_BIST_BM({ 16{ _tie_lo_ } }),
    .B_BIST_CLK(_tie_lo_),
    .B_BIST_DIN({ 16{ _tie_lo_ } }),
    .B_DOUT(\g_pair[0].u_pair.port_data )
  );

  sg13g2_dfrbpq_1 \g_pair[1].u_pair.access_valid$_DFF_PP_  (
    .Q(\g_pair[1].u_pair.access_valid ),
    .CLK(core_clk),
    .D(write_req[1]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_dfrbpq_1 \g_pair[1].u_pair.access_write$_DFF_PP_  (
    .Q(\g_pair[1].u_pair.access_write ),
    .CLK(core_clk),
    .D(write_hold[1]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_dfrbpq_1 \g_pair[1].u_pair.read_valid$_DFF_PP_  (
    .Q(\g_pair[1].u_pair.read_valid ),
    .CLK(core_clk),
    .D(read_req[1]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_dfrbpq_1 \g_pair[1].u_pair.port_addr[0]$_DFF_PP_  (
    .Q(\g_pair[1].u_pair.port_addr [0]),
    .CLK(core_clk),
    .D(write_addr[3]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_dfrbpq_1 \g_pair[1].u_pair.port_addr[1]$_DFF_PP_  (
    .Q(\g_pair[1].u_pair.port_addr [1]),
    .CLK(core_clk),
    .D(write_addr[4]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_dfrbpq_1 \g_pair[1].u_pair.port_addr[2]$_DFF_PP_  (
    .Q(\g_pair[1].u_pair.port_addr [2]),
    .CLK(core_clk),
    .D(write_addr[5]),
    .RESET_B(_tie_hi_)
  );
  sg13g2_nand2_1 _020_ (
    .Y(_003_),
    .A(\g_pair[1].u_pair.access_valid ),
    .B(write_hold[0])
  );
  sg13g2_and2_1 _021_ (
    .X(_005_),
    .A(_003_),
    .B(\g_pair[1].u_pair.access_write )
  );
  sg13g2_buf_2 _022_ (
    .X(_004_),
    .A(\g_pair[1].u_pair.read_valid )
  );
  RM_IHPSG13_2P_512x16_c2_bm_bist \g_pair[1].u_pair.u_lut.u_macro  (
    .A_DLY(_tie_hi_),
    .A_ADDR(read_addr),
    .A_WEN(_tie_lo_),
    .A_REN(_004_),
    .A_MEN(_004_),
    .A_BM(16'h0000),
    .A_CLK(core_clk),
    .A_DIN(16'h0000),
    .A_BIST_EN(1'b0),
    .A_BIST_ADDR(9'h000),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_BM(16'h0000),
    .A_BIST_CLK(_tie_lo_),
    .A_BIST_DIN(16'h0000),
    .A_DOUT(\g_pair[1].u_pair.read_data ),
    .B_DLY(_tie_hi_),
    .B_ADDR({ 6'b000000, \g_pair[1].u_pair.port_addr  }),
    .B_WEN(\g_pair[1].u_pair.port_write ),
    .B_REN(_tie_lo_),
    .B_MEN(\g_pair[1].u_pair.port_write ),
    .B_BM({ 16{ _tie_hi_ } }),
    .B_CLK(core_clk),
    .B_DIN(write_data),
    .B_BIST_EN(_tie_lo_),
    .B_BIST_ADDR({ 9{ _tie_lo_ } }),
    .B_BIST_WEN(_tie_lo_),
    .B_BIST_REN(_tie_lo_),
    .B_BIST_MEN(_tie_lo_),
    .B_BIST_BM({ 16{ _tie_lo_ } }),
    .B_BIST_CLK(_tie_lo_),
    .B_BIST_DIN({ 16{ _tie_lo_ } }),
    .B_DOUT(\g_pair[1].u_pair.port_data )
  );

  sg13g2_tiehi _030_ (
    .L_HI(_tie_hi_)
  );
  sg13g2_tielo _031_ (
    .L_LO(_tie_lo_)
  );
endmodule
