VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40014 10800 ) ;
COMPONENTS 25 ;
    - clkbuf_root BUFx4_ASAP7_75t_R + PLACED ( 1998 5400 ) N ;
    - clkbuf_leaf_1 BUFx4_ASAP7_75t_R + PLACED ( 5994 1620 ) N ;
    - clkbuf_leaf_2 BUFx4_ASAP7_75t_R + PLACED ( 29970 8640 ) N ;
    - icg_1 ICGx1_ASAP7_75t_R + PLACED ( 28998 8100 ) N ;
    - sebuf BUFx2_ASAP7_75t_R + PLACED ( 2970 2700 ) N ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 8100 540 ) N ;
    - reg_b SDFHx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - reg_c SDFHx1_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
    - reg_g SDFHx1_ASAP7_75t_R + PLACED ( 27000 7560 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 5022 540 ) N ;
    - and_1 AND2x2_ASAP7_75t_R + PLACED ( 10044 1620 ) N ;
    - buf_out BUFx2_ASAP7_75t_R + PLACED ( 35046 8100 ) N ;
    - spare_1_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 14040 1080 ) N ;
    - spare_1_inv_1 INVx1_ASAP7_75t_R + FIXED ( 15498 1080 ) N ;
    - spare_1_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 15714 1080 ) N ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 16092 1080 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_R + FIXED ( 16308 1080 ) N ;
    - spare_2_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 33048 9180 ) N ;
    - spare_2_inv_1 INVx1_ASAP7_75t_R + FIXED ( 34506 9180 ) N ;
    - spare_2_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 34722 9180 ) N ;
    - spare_2_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 35100 9180 ) N ;
    - spare_2_tielo TIELOx1_ASAP7_75t_R + FIXED ( 35316 9180 ) N ;
    - tap_west TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_mid TAPCELL_ASAP7_75t_R + FIXED ( 19980 0 ) N ;
    - tap_east TAPCELL_ASAP7_75t_R + FIXED ( 39906 0 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 5400 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2700 ) E ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1080 ) E ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 540 ) E ;
    - scan_out + NET q_g + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40014 8640 ) W ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40014 8100 ) W ;
END PINS
NETS 20 ;
    - core_clk ( PIN core_clk ) ( clkbuf_root A ) + USE CLOCK ;
    - clknet_root ( clkbuf_root Y ) ( clkbuf_leaf_1 A ) ( clkbuf_leaf_2 A ) + USE CLOCK ;
    - clknet_leaf_1 ( clkbuf_leaf_1 Y ) ( reg_a CLK ) ( reg_b CLK ) ( reg_c CLK ) + USE CLOCK ;
    - clknet_leaf_2 ( clkbuf_leaf_2 Y ) ( icg_1 CLK ) + USE CLOCK ;
    - gclk_1 ( icg_1 GCLK ) ( reg_g CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( sebuf A ) ;
    - scan_enable_1 ( sebuf Y ) ( reg_a SE ) ( reg_b SE ) ( reg_c SE ) ( reg_g SE ) ( icg_1 SE ) ;
    - scan_in ( PIN scan_in ) ( reg_a SI ) ;
    - data_in ( PIN data_in ) ( reg_a D ) ( inv_1 A ) ;
    - n_b ( inv_1 Y ) ( reg_b D ) ;
    - q_a ( reg_a QN ) ( reg_b SI ) ( and_1 A ) ;
    - q_b ( reg_b QN ) ( reg_c SI ) ( and_1 B ) ( icg_1 ENA ) ;
    - d_c ( and_1 Y ) ( reg_c D ) ;
    - q_c ( reg_c QN ) ( reg_g SI ) ( reg_g D ) ;
    - q_g ( reg_g QN ) ( buf_out A ) ( PIN scan_out ) ;
    - data_out ( buf_out Y ) ( PIN data_out ) ;
    - spare_1_low ( spare_1_tielo L ) ( spare_1_sdfh_1 CLK ) ( spare_1_sdfh_1 D ) ( spare_1_sdfh_1 SE )
      ( spare_1_sdfh_1 SI ) ( spare_1_inv_1 A ) ;
    - spare_1_high ( spare_1_tiehi H ) ( spare_1_nand2 A ) ( spare_1_nand2 B ) ;
    - spare_2_low ( spare_2_tielo L ) ( spare_2_sdfh_1 CLK ) ( spare_2_sdfh_1 D ) ( spare_2_sdfh_1 SE )
      ( spare_2_sdfh_1 SI ) ( spare_2_inv_1 A ) ;
    - spare_2_high ( spare_2_tiehi H ) ( spare_2_nand2 A ) ( spare_2_nand2 B ) ;
END NETS
END DESIGN
