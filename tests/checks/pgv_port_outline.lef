VERSION 5.8 ;
MACRO pgv_port
  CLASS BLOCK ;
  SIZE 143.000 BY 98.000 ;
END pgv_port
END LIBRARY
