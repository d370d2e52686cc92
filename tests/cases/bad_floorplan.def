# A placed block that breaks the floorplan and scan targets on purpose:
# u_echo faces pins down where the plan has it pins up, t_valid sits on the west edge,
# one flop is not a scan flop, and chain 0 stops before scan_out[0].
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mhd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020160 421740 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2083 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_echo.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) N ;
    - flop_a sg13g2_sdfrbp_1 + PLACED ( 900000 300000 ) N ;
    - flop_b sg13g2_dfrbp_1 + PLACED ( 920000 300000 ) N ;
    - flop_c sg13g2_sdfrbp_1 + PLACED ( 940000 300000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 200 ) + FIXED ( 900000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 200 ) + FIXED ( 910000 0 ) N ;
    - t_valid + NET t_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -100 ) ( 200 100 ) + FIXED ( 0 300000 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) ;
    - chain_a ( flop_a Q ) ( flop_c SCD ) ;
    - chain_c ( flop_c Q ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
