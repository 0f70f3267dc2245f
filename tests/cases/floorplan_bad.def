# ==============================================================================
# floorplan_bad.def  Floorplan with a misplaced pin and macro
# ==============================================================================
#
# The die, rows and columns follow the block's floorplan, but the ingress
# valid pin sits on the north edge and permit way 1 stands in R0 where its
# pair needs MX. Nothing else of the block is present.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddsfw_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2094240 1611120 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 4321 BY 1 STEP 480 0 ;
ROW ROW_419 CoreSite 10080 1595160 FS DO 4321 BY 1 STEP 480 0 ;

COMPONENTS 9 ;
    - u_tables.u_endpoints.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 87360 1407600 ) N ;
    - u_tables.u_endpoints.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 87360 1096260 ) FS ;
    - u_tables.u_participants.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 87360 957480 ) N ;
    - u_tables.u_participants.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 87360 718700 ) FS ;
    - u_tables.u_participants.g_macro\[2\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 87360 579920 ) N ;
    - u_tables.u_permits.g_way\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1222400 1407600 ) N ;
    - u_tables.u_permits.g_way\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1222400 1096260 ) N ;
    - u_tables.u_permits.g_way\[2\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1222400 884920 ) N ;
    - u_tables.u_permits.g_way\[3\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1222400 573580 ) FS ;
END COMPONENTS

PINS 3 ;
    - s_axis_ingress_tvalid + NET s_axis_ingress_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 400080 1610760 ) N ;
    - m_axis_verdict_tvalid + NET m_axis_verdict_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2093880 212940 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1047360 1610760 ) N ;
END PINS

NETS 3 ;
    - s_axis_ingress_tvalid ( PIN s_axis_ingress_tvalid ) + USE SIGNAL ;
    - m_axis_verdict_tvalid ( PIN m_axis_verdict_tvalid ) + USE SIGNAL ;
    - pt_in_data[0] ( PIN pt_in_data[0] ) + USE SIGNAL ;
END NETS

END DESIGN
