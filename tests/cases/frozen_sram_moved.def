# ----------------------------------------------------------------------------
# frozen_sram_moved.def : the start with its SRAM mirrored
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 5 ;
    - u_cube.u_bank_0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10500 100000 ) FS + HALO 12000 12000 12000 12000 ;
    - u_cube.stage[0]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 20160 ) N ;
    - rebuffer1 sg13g2_inv_1 + PLACED ( 520000 20160 ) N ;
    - _0001_ sg13g2_nand2_1 + PLACED ( 530000 20160 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 540000 20160 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 920625 336760 ) ( 980945 336760 )
      NEW Metal5 0 + SHAPE STRIPE ( 971080 336760 ) via5_6_2200_2000_1_2_840_840 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 920625 321760 ) ( 980945 321760 ) ;
END SPECIALNETS
END DESIGN
