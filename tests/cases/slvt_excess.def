# ============================================================================
# slvt_excess.def : components over the SLVT cap
# ============================================================================

# A deliberate bad input, on which scripts/vt_share.py must fail. Three of
# the seven standard cells are SLVT (42.9%).
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_tile_0 cgra_tile + FIXED ( 10000 10000 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - inverter_1 INVx2_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - \flop_0$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - buffer_0 BUFx4_ASAP7_75t_SL + PLACED ( 3888 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 4536 1080 ) N ;
    - nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 4752 1080 ) N ;
END COMPONENTS
