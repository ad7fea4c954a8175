VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2.0 BY 1.0 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_SL

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.5 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_SL

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.2 BY 1.0 ;
END TAPCELL_ASAP7_75t_R

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 10.0 BY 5.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN we_in
    DIRECTION INPUT ;
  END we_in
  PIN addr_in[0]
    DIRECTION INPUT ;
  END addr_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
  END rd_out[0]
END fakeram_256x64

END LIBRARY
