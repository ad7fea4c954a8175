VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END NAND2x1_ASAP7_75t_R
MACRO TIEHIx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END TIEHIx1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_R
MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 8.1 BY 0.27 ;
END AND2x2_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 20.0 BY 50.0 ;
END fakeram_256x64
