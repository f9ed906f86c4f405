VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hog ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1600000 ) ;
COMPONENTS 6 ;
    - u_weight_mem/u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 607680 11340 ) S ;
    - u_detect/count_q[0]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1900000 1500000 ) N ;
    - u_input/_102_ sg13g2_nand2_1 + PLACED ( 500000 800000 ) N ;
    - u_regs/ctl_run$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 900000 ) N ;
    - u_ahb_slave/u_sync_ack/stage1$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 620000 900000 ) N ;
    - u_regs/ctl_clear$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 640000 900000 ) N ;
END COMPONENTS
PINS 2 ;
    - hist_valid + NET hist_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2000000 900000 ) N ;
    - det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 900000 0 ) N ;
END PINS
NETS 6 ;
    - det_valid ( PIN det_valid ) ( u_detect/count_q[0]$_DFF_PN0_ Q )
      + ROUTED TopMetal1 ( 1850000 1450000 ) ( 1850000 1550000 ) ;
    - clk ( PIN clk ) ( u_regs/ctl_run$_DFF_PN0_ CLK ) ( u_regs/ctl_clear$_DFF_PN0_ CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_ahb_slave/u_sync_ack/stage1$_DFF_PN0_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs/ctl_run$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - ctl_run ( u_regs/ctl_run$_DFF_PN0_ Q ) ( u_ahb_slave/u_sync_ack/stage1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_input/_102_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
