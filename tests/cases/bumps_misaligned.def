VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oeta_rmx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 1 ;
    - u_lane_b rmx_lane_b + FIXED ( 20000 60000 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1800 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
      NEW M9 1800 + SHAPE STRIPE ( 90000 0 ) ( 90000 100000 ) ;
    - VDD_B ( * VDD_B ) + USE POWER
      + ROUTED M9 1800 + SHAPE STRIPE ( 38570 60000 ) ( 38570 80000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1800 + SHAPE STRIPE ( 41430 0 ) ( 41430 100000 )
      NEW M9 1800 + SHAPE STRIPE ( 81430 0 ) ( 81430 100000 ) ;
END SPECIALNETS
END DESIGN
