VERSION 5.8 ;

MACRO dcp_slice
  CLASS BLOCK ;
  SIZE 40 BY 100 ;
END dcp_slice

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.378 BY 0.27 ;
END BUFx2_ASAP7_75t_L

END LIBRARY
