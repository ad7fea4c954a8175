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
COMPONENTS 63 ;
- sram0 fakeram_256x64 + FIXED ( 28000 1000 ) N ;
- flop0 DFFHQNx1_ASAP7_75t_R ;
- flop1 DFFHQNx1_ASAP7_75t_R ;
- flop2 DFFHQNx1_ASAP7_75t_R ;
- flop3 DFFHQNx1_ASAP7_75t_R ;
- flop4 DFFHQNx1_ASAP7_75t_R ;
- flop5 DFFHQNx1_ASAP7_75t_R ;
- flop6 DFFHQNx1_ASAP7_75t_R ;
- flop7 DFFHQNx1_ASAP7_75t_R ;
- flop8 DFFHQNx1_ASAP7_75t_R ;
- flop9 DFFHQNx1_ASAP7_75t_R ;
- flop10 DFFHQNx1_ASAP7_75t_R ;
- flop11 DFFHQNx1_ASAP7_75t_R ;
- flop12 DFFHQNx1_ASAP7_75t_R ;
- flop13 DFFHQNx1_ASAP7_75t_R ;
- flop14 DFFHQNx1_ASAP7_75t_R ;
- flop15 DFFHQNx1_ASAP7_75t_R ;
- flop16 DFFHQNx1_ASAP7_75t_R ;
- flop17 DFFHQNx1_ASAP7_75t_R ;
- flop18 DFFHQNx1_ASAP7_75t_R ;
- flop19 DFFHQNx1_ASAP7_75t_R ;
- flop20 DFFHQNx1_ASAP7_75t_R ;
- flop21 DFFHQNx1_ASAP7_75t_R ;
- flop22 DFFHQNx1_ASAP7_75t_R ;
- flop23 DFFHQNx1_ASAP7_75t_R ;
- flop24 DFFHQNx1_ASAP7_75t_R ;
- flop25 DFFHQNx1_ASAP7_75t_R ;
- flop26 DFFHQNx1_ASAP7_75t_R ;
- flop27 DFFHQNx1_ASAP7_75t_R ;
- flop28 DFFHQNx1_ASAP7_75t_R ;
- flop29 DFFHQNx1_ASAP7_75t_R ;
- flop30 DFFHQNx1_ASAP7_75t_R ;
- flop31 DFFHQNx1_ASAP7_75t_R ;
- flop32 DFFHQNx1_ASAP7_75t_R ;
- flop33 DFFHQNx1_ASAP7_75t_R ;
- flop34 DFFHQNx1_ASAP7_75t_R ;
- flop35 DFFHQNx1_ASAP7_75t_R ;
- flop36 DFFHQNx1_ASAP7_75t_R ;
- flop37 DFFHQNx1_ASAP7_75t_R ;
- flop38 DFFHQNx1_ASAP7_75t_R ;
- flop39 DFFHQNx1_ASAP7_75t_R ;
- flop40 DFFHQNx1_ASAP7_75t_R ;
- flop41 DFFHQNx1_ASAP7_75t_R ;
- flop42 DFFHQNx1_ASAP7_75t_R ;
- flop43 DFFHQNx1_ASAP7_75t_R ;
- flop44 DFFHQNx1_ASAP7_75t_R ;
- flop45 DFFHQNx1_ASAP7_75t_R ;
- flop46 DFFHQNx1_ASAP7_75t_R ;
- flop47 DFFHQNx1_ASAP7_75t_R ;
- flop48 DFFHQNx1_ASAP7_75t_R ;
- flop49 DFFHQNx1_ASAP7_75t_R ;
- flop50 DFFHQNx1_ASAP7_75t_R ;
- flop51 DFFHQNx1_ASAP7_75t_R ;
- flop52 DFFHQNx1_ASAP7_75t_R ;
- flop53 DFFHQNx1_ASAP7_75t_R ;
- tap0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 1000 ) N ;
- tap1 TAPCELL_ASAP7_75t_R + FIXED ( 1000 2000 ) N ;
- tap2 TAPCELL_ASAP7_75t_R + FIXED ( 1000 3000 ) N ;
- tap3 TAPCELL_ASAP7_75t_R + FIXED ( 1000 4000 ) N ;
- tap4 TAPCELL_ASAP7_75t_R + FIXED ( 1000 5000 ) N ;
- tap5 TAPCELL_ASAP7_75t_R + FIXED ( 1000 6000 ) N ;
- tap6 TAPCELL_ASAP7_75t_R + FIXED ( 1000 7000 ) N ;
- tap7 TAPCELL_ASAP7_75t_R + FIXED ( 1000 8000 ) N ;
END COMPONENTS
END DESIGN
