VERSION 5.8 ;
DESIGN strip_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 5 ;
    - u_port0 pgv_port + FIXED ( 10000 2000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 12000 18000 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 14000 18000 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 16000 18270 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 18000 18000 ) N ;
END COMPONENTS
REGIONS 1 ;
    - north_strip ( 10000 17900 ) ( 99000 19000 ) + TYPE FENCE ;
END REGIONS
PINS 3 ;
    - rx_p0_data[0] + NET rx_p0_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - rx_p0_data[1] + NET rx_p0_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - rx_p0_ready + NET rx_p0_ready + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - rx_p0_data[0] ( PIN rx_p0_data[0] ) ( input1 A ) + USE SIGNAL ;
    - rx_p0_data[1] ( PIN rx_p0_data[1] ) ( input2 A ) + USE SIGNAL ;
    - rx_p0_ready ( PIN rx_p0_ready ) ( output1 Y ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_port0 rx_data[0] ) + USE SIGNAL ;
    - net2 ( input2 Y ) ( u_port0 rx_data[1] ) + USE SIGNAL ;
    - net3 ( u_port0 rx_ready ) ( hold1 A ) + USE SIGNAL ;
    - net4 ( hold1 Y ) ( output1 A ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - north_strip_cells input1 input2 hold1 output1
      + REGION north_strip ;
END GROUPS
END DESIGN
