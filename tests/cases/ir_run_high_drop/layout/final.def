# ============================================================================
# final.def  Die outline of the high-drop case, no macros
# ============================================================================
VERSION 5.8 ;
DESIGN twfd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 400000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
