# A clock trunk routed mostly below M6, which scripts/trunk_layers.py must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
NETS 2 ;
    - clock_root ( root_mux Y ) ( clock_trunk_0 A ) + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 40000 ) ;
    - clock_trunk_0_out ( clock_trunk_0 Y ) ( clock_tree_0_0 A ) + USE CLOCK
      + ROUTED M4 ( 3000 40000 ) ( 50000 * )
      NEW M7 ( 50000 40000 ) ( * 25000 ) ;
END NETS
END DESIGN
