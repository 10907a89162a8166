VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R

MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.242 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R

MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx1_ASAP7_75t_R

MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_R

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 20.0 BY 30.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN ce_in
    DIRECTION INPUT ;
  END ce_in
  PIN we_in
    DIRECTION INPUT ;
  END we_in
  PIN addr_in[0]
    DIRECTION INPUT ;
  END addr_in[0]
  PIN addr_in[1]
    DIRECTION INPUT ;
  END addr_in[1]
  PIN wd_in[0]
    DIRECTION INPUT ;
  END wd_in[0]
  PIN wd_in[1]
    DIRECTION INPUT ;
  END wd_in[1]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
  END rd_out[0]
  PIN rd_out[1]
    DIRECTION OUTPUT ;
  END rd_out[1]
END fakeram_256x64

MACRO pgv_port
  CLASS BLOCK ;
  SIZE 60.0 BY 40.0 ;
  PIN core_clk
    DIRECTION INPUT ;
  END core_clk
  PIN scan_en
    DIRECTION INPUT ;
  END scan_en
  PIN rx_valid
    DIRECTION INPUT ;
  END rx_valid
  PIN scan_in
    DIRECTION INPUT ;
  END scan_in
  PIN tx_valid
    DIRECTION OUTPUT ;
  END tx_valid
  PIN scan_out
    DIRECTION OUTPUT ;
  END scan_out
  PIN rd[0]
    DIRECTION OUTPUT ;
  END rd[0]
  PIN rd[1]
    DIRECTION OUTPUT ;
  END rd[1]
END pgv_port

END LIBRARY
