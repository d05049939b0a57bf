VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO FLOW_CASE_LOGIC
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 2.7 ;
  SYMMETRY X Y ;
END FLOW_CASE_LOGIC

MACRO zdec_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 137.052 BY 174.96 ;
  SYMMETRY X Y ;
END zdec_lane

END LIBRARY
