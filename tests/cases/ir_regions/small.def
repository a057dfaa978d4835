VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 2 ;
    - u_ram fakeram_256x64 + FIXED ( 60000 30000 ) N ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 10000 30000 ) N ;
END COMPONENTS
END DESIGN
