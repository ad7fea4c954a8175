VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 60000 ) ;
ROW ROW_1 asap7sc7p5t 0 0 N DO 5555 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 0 59940 N DO 5555 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_sram_west fakeram_256x64 + FIXED ( 20000 5000 ) N ;
    - u_sram_east fakeram_256x64 + FIXED ( 150000 5000 ) N ;
    - spare_1_sdfh SDFHx1_ASAP7_75t_R + FIXED ( 90000 30000 ) N ;
    - spare_1_inv INVx1_ASAP7_75t_R + FIXED ( 91350 30000 ) N ;
    - spare_1_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 91512 30000 ) N ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 91836 30000 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_R + FIXED ( 91998 30000 ) N ;
    - spare_2_sdfh SDFHx1_ASAP7_75t_R + FIXED ( 8000 30000 ) FS ;
    - spare_2_inv INVx1_ASAP7_75t_R + FIXED ( 9350 30000 ) FS ;
    - spare_2_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 9512 30000 ) FS ;
    - spare_2_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 9836 30000 ) FS ;
    - spare_2_tielo TIELOx1_ASAP7_75t_R + FIXED ( 9998 30000 ) FS ;
    - u_ring_fetcher.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 80000 20000 ) N ;
    - u_session_scheduler.turn_reg SDFHx1_ASAP7_75t_R + PLACED ( 100000 40000 ) N ;
    - _101_ AND2x2_ASAP7_75t_R + PLACED ( 85000 25000 ) N ;
    - _102_ AND2x2_ASAP7_75t_R + PLACED ( 70000 25000 ) N ;
    - _103_ AND2x2_ASAP7_75t_R + PLACED ( 110000 35000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 290000 0 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_1_low ( spare_1_tielo L ) ( spare_1_sdfh CLK ) ( spare_1_sdfh D ) ( spare_1_sdfh SE )
      ( spare_1_sdfh SI ) ( spare_1_inv A ) + USE SIGNAL ;
    - spare_1_high ( spare_1_tiehi H ) ( spare_1_nand2 A ) ( spare_1_nand2 B ) + USE SIGNAL ;
    - spare_2_low ( spare_2_tielo L ) ( spare_2_sdfh CLK ) ( spare_2_sdfh D ) ( spare_2_sdfh SE )
      ( spare_2_sdfh SI ) ( spare_2_inv A ) + USE SIGNAL ;
    - spare_2_high ( spare_2_tiehi H ) ( spare_2_nand2 A ) ( spare_2_nand2 B ) + USE SIGNAL ;
    - _001_ ( u_ring_fetcher.state_reg QN ) ( _101_ A ) ( _102_ A ) + USE SIGNAL
      + ROUTED M2 ( 80000 20000 ) ( 85000 * ) ;
    - _002_ ( u_session_scheduler.turn_reg QN ) ( _103_ A ) + USE SIGNAL ;
END NETS
END DESIGN
