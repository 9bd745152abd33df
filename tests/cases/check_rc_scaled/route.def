VERSION 5.8 ;
DESIGN itp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
- net_a ( drv_a Y ) ( load_a A )
  + ROUTED M3 ( 1000 1000 ) ( * 31000 ) ;
- net_b ( drv_b Y ) ( load_b A )
  + ROUTED M4 ( 1000 2000 ) ( 41000 * ) ;
END NETS
END DESIGN
