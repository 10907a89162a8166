VERSION 5.8 ;
DESIGN ecru_pgv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 690000 115000 ) ;
COMPONENTS 4 ;
    - u_port0 pgv_port + FIXED ( 90288 17000 ) N ;
    - u_port1 pgv_port + FIXED ( 239328 17000 ) N ;
    - u_port2 pgv_port + FIXED ( 394368 17000 ) N ;
    - u_port3 pgv_port + FIXED ( 543408 17000 ) N ;
END COMPONENTS
END DESIGN
