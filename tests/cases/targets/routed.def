VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stage ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 core 1000 1000 N DO 380 BY 1 STEP 100 0 ;
ROW ROW_1 core 1000 2000 FS DO 380 BY 1 STEP 100 0 ;
ROW ROW_2 core 1000 3000 N DO 380 BY 1 STEP 100 0 ;
ROW ROW_3 core 1000 4000 FS DO 380 BY 1 STEP 100 0 ;
ROW ROW_4 core 1000 5000 N DO 380 BY 1 STEP 100 0 ;
ROW ROW_5 core 1000 6000 FS DO 380 BY 1 STEP 100 0 ;
ROW ROW_6 core 1000 7000 N DO 380 BY 1 STEP 100 0 ;
ROW ROW_7 core 1000 8000 FS DO 380 BY 1 STEP 100 0 ;
COMPONENTS 75 ;
- sram0 fakeram_256x64 + PLACED ( 1000 1000 ) N ;
- flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1200 1000 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1400 1000 ) N ;
- flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1600 1000 ) N ;
- flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 1800 1000 ) N ;
- flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
- flop5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2200 1000 ) N ;
- flop6 DFFHQNx1_ASAP7_75t_R + PLACED ( 2400 1000 ) N ;
- flop7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2600 1000 ) N ;
- flop8 DFFHQNx1_ASAP7_75t_R + PLACED ( 2800 1000 ) N ;
- flop9 DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
- flop10 DFFHQNx1_ASAP7_75t_R + PLACED ( 3200 1000 ) N ;
- flop11 DFFHQNx1_ASAP7_75t_R + PLACED ( 3400 1000 ) N ;
- flop12 DFFHQNx1_ASAP7_75t_R + PLACED ( 3600 1000 ) N ;
- flop13 DFFHQNx1_ASAP7_75t_R + PLACED ( 3800 1000 ) N ;
- flop14 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
- flop15 DFFHQNx1_ASAP7_75t_R + PLACED ( 4200 1000 ) N ;
- flop16 DFFHQNx1_ASAP7_75t_R + PLACED ( 4400 1000 ) N ;
- flop17 DFFHQNx1_ASAP7_75t_R + PLACED ( 4600 1000 ) N ;
- flop18 DFFHQNx1_ASAP7_75t_R + PLACED ( 4800 1000 ) N ;
- flop19 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
- flop20 DFFHQNx1_ASAP7_75t_R + PLACED ( 5200 1000 ) N ;
- flop21 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1000 ) N ;
- flop22 DFFHQNx1_ASAP7_75t_R + PLACED ( 5600 1000 ) N ;
- flop23 DFFHQNx1_ASAP7_75t_R + PLACED ( 5800 1000 ) N ;
- flop24 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
- flop25 DFFHQNx1_ASAP7_75t_R + PLACED ( 6200 1000 ) N ;
- flop26 DFFHQNx1_ASAP7_75t_R + PLACED ( 6400 1000 ) N ;
- flop27 DFFHQNx1_ASAP7_75t_R + PLACED ( 6600 1000 ) N ;
- flop28 DFFHQNx1_ASAP7_75t_R + PLACED ( 6800 1000 ) N ;
- flop29 DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
- flop30 DFFHQNx1_ASAP7_75t_R + PLACED ( 7200 1000 ) N ;
- flop31 DFFHQNx1_ASAP7_75t_R + PLACED ( 7400 1000 ) N ;
- flop32 DFFHQNx1_ASAP7_75t_R + PLACED ( 7600 1000 ) N ;
- flop33 DFFHQNx1_ASAP7_75t_R + PLACED ( 7800 1000 ) N ;
- flop34 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
- flop35 DFFHQNx1_ASAP7_75t_R + PLACED ( 8200 1000 ) N ;
- flop36 DFFHQNx1_ASAP7_75t_R + PLACED ( 8400 1000 ) N ;
- flop37 DFFHQNx1_ASAP7_75t_R + PLACED ( 8600 1000 ) N ;
- flop38 DFFHQNx1_ASAP7_75t_R + PLACED ( 8800 1000 ) N ;
- flop39 DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
- buf0 BUFx2_ASAP7_75t_R + PLACED ( 9200 1000 ) N ;
- buf1 BUFx2_ASAP7_75t_R + PLACED ( 9400 1000 ) N ;
- buf2 BUFx2_ASAP7_75t_R + PLACED ( 9600 1000 ) N ;
- buf3 BUFx2_ASAP7_75t_R + PLACED ( 9800 1000 ) N ;
- buf4 BUFx2_ASAP7_75t_R + PLACED ( 10000 1000 ) N ;
- buf5 BUFx2_ASAP7_75t_R + PLACED ( 10200 1000 ) N ;
- buf6 BUFx2_ASAP7_75t_R + PLACED ( 10400 1000 ) N ;
- buf7 BUFx2_ASAP7_75t_R + PLACED ( 10600 1000 ) N ;
- buf8 BUFx2_ASAP7_75t_R + PLACED ( 10800 1000 ) N ;
- buf9 BUFx2_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;
- buf10 BUFx2_ASAP7_75t_R + PLACED ( 11200 1000 ) N ;
- buf11 BUFx2_ASAP7_75t_R + PLACED ( 11400 1000 ) N ;
- inv0 INVx1_ASAP7_75t_SL + PLACED ( 11600 1000 ) N ;
- inv1 INVx1_ASAP7_75t_SL + PLACED ( 11800 1000 ) N ;
- inv2 INVx1_ASAP7_75t_SL + PLACED ( 12000 1000 ) N ;
- inv3 INVx1_ASAP7_75t_SL + PLACED ( 12200 1000 ) N ;
- inv4 INVx1_ASAP7_75t_SL + PLACED ( 12400 1000 ) N ;
- inv5 INVx1_ASAP7_75t_SL + PLACED ( 12600 1000 ) N ;
- inv6 INVx1_ASAP7_75t_SL + PLACED ( 12800 1000 ) N ;
- inv7 INVx1_ASAP7_75t_SL + PLACED ( 13000 1000 ) N ;
- inv8 INVx1_ASAP7_75t_SL + PLACED ( 13200 1000 ) N ;
- inv9 INVx1_ASAP7_75t_SL + PLACED ( 13400 1000 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 13600 1000 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 13800 1000 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 14000 1000 ) N ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 14200 1000 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 14400 1000 ) N ;
- tap1 TAPCELL_ASAP7_75t_R + PLACED ( 14600 1000 ) N ;
- tap2 TAPCELL_ASAP7_75t_R + PLACED ( 14800 1000 ) N ;
- tap3 TAPCELL_ASAP7_75t_R + PLACED ( 15000 1000 ) N ;
- tap4 TAPCELL_ASAP7_75t_R + PLACED ( 15200 1000 ) N ;
- tap5 TAPCELL_ASAP7_75t_R + PLACED ( 15400 1000 ) N ;
- tap6 TAPCELL_ASAP7_75t_R + PLACED ( 15600 1000 ) N ;
- tap7 TAPCELL_ASAP7_75t_R + PLACED ( 15800 1000 ) N ;
END COMPONENTS
NETS 9 ;
- address_0 ( flop0 QN ) ( hold1 A )
  + ROUTED M2 ( 1000 1000 ) ( 3000 * )
    NEW M3 ( 3000 1000 ) ( * 2000 ) ;
- address_0_hold ( hold1 Y ) ( sram0 addr_in[0] )
  + ROUTED M2 ( 1000 1000 ) ( 3000 * )
    NEW M3 ( 3000 1000 ) ( * 2000 ) ;
- write_enable ( flop1 QN ) ( hold2 A )
  + ROUTED M2 ( 1000 1000 ) ( 3000 * )
    NEW M3 ( 3000 1000 ) ( * 2000 ) ;
- write_enable_hold ( hold2 Y ) ( hold3 A )
  + ROUTED M2 ( 1000 1000 ) ( 3000 * )
    NEW M3 ( 3000 1000 ) ( * 2000 ) ;
- write_enable_late ( hold3 Y ) ( sram0 we_in )
  + ROUTED M2 ( 1000 1000 ) ( 3000 * )
    NEW M3 ( 3000 1000 ) ( * 2000 ) ;
- count_0 ( flop2 QN ) ( hold4 A )
  + ROUTED M2 ( 1000 1000 ) ( 3000 * )
    NEW M3 ( 3000 1000 ) ( * 2000 ) ;
- count_0_hold ( hold4 Y ) ( flop3 D )
  + ROUTED M2 ( 1000 1000 ) ( 3000 * )
    NEW M3 ( 3000 1000 ) ( * 2000 ) ;
- read_data_0 ( sram0 rd_out[0] ) ( buf0 A )
  + ROUTED M2 ( 1000 1000 ) ( 3000 * )
    NEW M3 ( 3000 1000 ) ( * 2000 ) ;
- read_data_0_buffered ( buf0 Y ) ( flop4 D ) ( PIN data_out )
  + ROUTED M2 ( 1000 1000 ) ( 3000 * )
    NEW M3 ( 3000 1000 ) ( * 2000 ) ;
END NETS
END DESIGN
