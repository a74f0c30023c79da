VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psoct_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
COMPONENTS 9 ;
    - u_ingress.u_demux_buf.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 808660 ) N ;
    - u_comp.u_cal_row0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 0 ) FS ;
    - u_comp.u_cal_row1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 790000 0 ) FS ;
    - u_avg.u_hist0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 790000 808660 ) FS ;
    - u_avg.u_hist1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 1200000 808660 ) N ;
    - u_avg.u_hist2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1580000 0 ) FS ;
    - u_avg.u_hist3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2370000 0 ) FS ;
    - u_regs.ctrl\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 100000 500000 ) N ;
    - u_comp.row0_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 795000 200000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -500000 ) ( 1000 500000 )
        + FIXED ( 500000 500000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 500000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 100000 500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 400000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_regs.ctrl\[0\]$_DFF_PP0_ CLK ) ( u_comp.row0_q\[0\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_comp.row0_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
