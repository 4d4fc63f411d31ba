# Bad placed design for scripts/check_floorplan.py, which must exit 1 on it. Way 1's
# data SRAM stands in the north row in R0 with no keep-out around it, axi_arvalid sits
# on the south edge, the supply grid has a strap on TopMetal2, a signal is routed on
# TopMetal1, and the only flop has no scan twin and is in no chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3680000 920000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 7624 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 903420 FS DO 7624 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - g_way\[1\].u_data_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 714420 ) N ;
    - u_refill.axi_request sg13g2_dfrbpq_1 + PLACED ( 1800000 400000 ) N ;
END COMPONENTS
PINS 2 ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -360 ) ( 105 360 )
        + FIXED ( 1500000 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -360 ) ( 105 360 )
        + FIXED ( 1840320 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 100000 11340 ) ( 100000 907200 ) ;
END SPECIALNETS
NETS 2 ;
    - axi_arvalid ( PIN axi_arvalid ) ( u_refill.axi_request Q )
      + ROUTED TopMetal1 ( 1500000 360 ) ( 1500000 400000 ) ( 1800000 * ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_refill.axi_request CLK ) + USE SIGNAL ;
END NETS
END DESIGN
