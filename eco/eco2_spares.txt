# ECO 2 connections, applied by scripts/spare_eco.py to release 1.5's final DEF
# instance                         pin  net before          net after

# PSLVERR OUTPUT (cluster 44)
# The inverter ahead of the PSLVERR output buffer now takes the complement of
# slverr_reg OR (prst AND write_done), so the buffer and its M5 to M7 route
# to the pin stay as they are.
spare_c44_inv                      A    spare_c44_low       u_apb_regs._0684_
spare_c44_inv                      Y    -                   eco2_prst_n
spare_c44_oa22                     A1   spare_c44_low       u_apb_regs._0689_
spare_c44_oa22                     A2   spare_c44_low       eco2_prst_n
spare_c44_oa22                     B1   spare_c44_low       _01643_
spare_c44_oa22                     Y    -                   eco2_slverr_out_n
_07158_                            A    _01643_             eco2_slverr_out_n

# ABANDONED COMMAND
# slverr_reg also loads when prst takes a transfer that waits in its access
# phase; u_apb_regs._0323_ is the complement of PENABLE
spare_c44_nand2                    A    spare_c44_low       u_apb_regs._0684_
spare_c44_nand2                    B    spare_c44_low       _01644_
spare_c44_nand2                    Y    -                   eco2_abandon_n
spare_c44_nor2                     A    spare_c44_low       eco2_abandon_n
spare_c44_nor2                     B    spare_c44_low       u_apb_regs._0323_
spare_c44_nor2                     Y    -                   eco2_abandon
spare_c44_or2                      A    spare_c44_low       u_apb_regs._1647_
spare_c44_or2                      B    spare_c44_low       eco2_abandon
spare_c44_or2                      Y    -                   eco2_slverr_next
u_apb_regs.slverr_reg$_DFFE_PP_    D    u_apb_regs._1647_   eco2_slverr_next
