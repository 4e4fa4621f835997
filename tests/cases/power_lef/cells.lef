VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_SL
  SIZE 0.5 BY 0.5 ;
END BUFx2_ASAP7_75t_SL
MACRO BUFx2_ASAP7_75t_L
  SIZE 0.5 BY 0.5 ;
END BUFx2_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_R
  SIZE 0.5 BY 0.5 ;
END BUFx2_ASAP7_75t_R
MACRO BUFx4_ASAP7_75t_SL
  SIZE 1.0 BY 0.5 ;
END BUFx4_ASAP7_75t_SL
MACRO INVx1_ASAP7_75t_R
  SIZE 0.25 BY 0.5 ;
END INVx1_ASAP7_75t_R
MACRO AND2x2_ASAP7_75t_R
  SIZE 0.75 BY 0.5 ;
END AND2x2_ASAP7_75t_R
MACRO ICGx1_ASAP7_75t_R
  SIZE 2.0 BY 0.5 ;
END ICGx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  SIZE 3.0 BY 0.5 ;
END SDFHx1_ASAP7_75t_R
MACRO FILLERxp5_ASAP7_75t_R
  SIZE 0.25 BY 0.5 ;
END FILLERxp5_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  SIZE 0.25 BY 0.5 ;
END TAPCELL_ASAP7_75t_R
MACRO fakeram_256x64
  SIZE 10.0 BY 20.0 ;
END fakeram_256x64
END LIBRARY
