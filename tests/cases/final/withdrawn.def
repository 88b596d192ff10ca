VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdp_slice ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 960000 740000 ) ;
COMPONENTS 1 ;
    - u_depth_store.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 772104 0 ) FN ;
END COMPONENTS
END DESIGN
