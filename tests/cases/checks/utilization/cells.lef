VERSION 5.8 ;

SITE core_site
  CLASS CORE ;
  SIZE 1 BY 1 ;
END core_site

MACRO memory
  CLASS BLOCK ;
  SIZE 4 BY 5 ;
END memory

MACRO GATE_ASAP7_75t_L
  CLASS CORE ;
  SIZE 2 BY 1 ;
END GATE_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 1 BY 1 ;
END TAPCELL_ASAP7_75t_L

END LIBRARY
