# Release 1.4 logical patch: te_both (configuration bit 36) on release 1.3's spare cells
#
# Net names are those of release 1.3's synthesis netlist (1_2_yosys.v). In the
# layout a net may have buffered copies, and the ECO stage taps the copy
# nearest the spare cell. Spare names and tie nets are the layout's.
#
#   cell  SPARE  MASTER  FUNCTION                spare cells used
#   net   NET  DRIVER  FUNCTION                  new nets, each driven by a used spare
#   pin   SPARE/PIN  NET  TIE                    spare input cut from its tie net and connected
#   move  INSTANCE/PIN  NET  OLD                 live input moved from OLD to a new net
#   clock SPARE/CLK  REGISTER  TIE               the clock net of REGISTER, cut from TIE
#   scan  SPARE  SI_TIE  SE_TIE                  stitched into a scan chain in the layout

# te_both register and its load, beside the configuration decode
cell  spare_ingress1_sdfh_0   SDFHx1_ASAP7_75t_R    "u_status.te_both_q"
cell  spare_ingress1_nor2_0   NOR2x1_ASAP7_75t_R    "te_write of an accepted word"
cell  spare_ingress1_inv_0    INVx1_ASAP7_75t_R     "its complement, for the select"
cell  spare_ingress1_aoi22_0  AOI22x1_ASAP7_75t_R   "bit 36 on a write, else the register"
cell  spare_ingress1_nand2_0  NAND2x1_ASAP7_75t_R   "core reset"
cell  spare_ingress1_inv_1    INVx1_ASAP7_75t_R     "register input"
cell  spare_ingress1_inv_2    INVx1_ASAP7_75t_R     "bit 36 out of the reserved check"

net   te_both_write           spare_ingress1_nor2_0/Y    "cfg_te_write: capture bit 35 in an accepted word"
net   te_both_write_n         spare_ingress1_inv_0/Y     "not cfg_te_write"
net   te_both_next            spare_ingress1_aoi22_0/Y   "cfg_te_write ? capture bit 36 : te_both_q"
net   te_both_d_n             spare_ingress1_nand2_0/Y   "not (core reset released and te_both_next)"
net   te_both_d               spare_ingress1_inv_1/Y     "te_both_q next state"
net   te_both_qn              spare_ingress1_sdfh_0/QN   "not te_both_q"
net   reserved_bit36_off      spare_ingress1_inv_2/Y     "constant 1, the reserved check's bit 36 input (active low)"

pin   spare_ingress1_nor2_0/A   _11952_          spare_ingress1_low_0
pin   spare_ingress1_nor2_0/B   _09376_          spare_ingress1_low_1
pin   spare_ingress1_inv_0/A    te_both_write    spare_ingress1_low_0
pin   spare_ingress1_aoi22_0/A1 te_both_write    spare_ingress1_low_0
pin   spare_ingress1_aoi22_0/A2 _09375_          spare_ingress1_low_1
pin   spare_ingress1_aoi22_0/B1 te_both_write_n  spare_ingress1_low_0
pin   spare_ingress1_aoi22_0/B2 te_both_qn       spare_ingress1_low_1
pin   spare_ingress1_nand2_0/A  _20443_          spare_ingress1_low_0
pin   spare_ingress1_nand2_0/B  te_both_next     spare_ingress1_low_1
pin   spare_ingress1_inv_1/A    te_both_d_n      spare_ingress1_low_1
pin   spare_ingress1_sdfh_0/D   te_both_d        spare_ingress1_low_1

move  _30192_/D   reserved_bit36_off   _09375_

clock spare_ingress1_sdfh_0/CLK   u_status.te_polarity_q$_SDFFE_PN0P_   spare_ingress1_low_0
scan  spare_ingress1_sdfh_0   spare_ingress1_low_1   spare_ingress1_low_0

# both edges into irq_cause[0], beside the status registers
cell  spare_status0_xor2_0    XOR2x1_ASAP7_75t_R    "TE edge, inverted"
cell  spare_status0_nor2_0    NOR2x1_ASAP7_75t_R    "TE edge with te_both"
cell  spare_status0_nor2_1    NOR2x1_ASAP7_75t_R    "or the release 1.3 set term"
cell  spare_status0_inv_0     INVx1_ASAP7_75t_R     "irq_cause[0] set term"

net   te_edge_n               spare_status0_xor2_0/Y     "te_core equals te_level_q"
net   te_both_edge            spare_status0_nor2_0/Y     "te_both_q and an edge of either direction"
net   te_cause_set_n          spare_status0_nor2_1/Y     "not the new set-or-hold term"
net   te_cause_set            spare_status0_inv_0/Y      "set-or-hold term of irq_cause[0], before the core reset"

pin   spare_status0_xor2_0/A    u_status.u_te_sync.q[0]   spare_status0_low_0
pin   spare_status0_xor2_0/B    _10041_                   spare_status0_low_1
pin   spare_status0_nor2_0/A    te_both_qn                spare_status0_low_0
pin   spare_status0_nor2_0/B    te_edge_n                 spare_status0_low_1
pin   spare_status0_nor2_1/A    _22803_                   spare_status0_low_0
pin   spare_status0_nor2_1/B    te_both_edge              spare_status0_low_1
pin   spare_status0_inv_0/A     te_cause_set_n            spare_status0_low_0

move  _46904_/B   te_cause_set   _22803_
