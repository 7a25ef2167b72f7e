# Registers that every expression changed by rtl.patch reads: the two
# configuration bits that leave the reserved field, and the new polarity
u_ingress.capture_q\[34\]$_DFF_P_
u_ingress.capture_q\[35\]$_DFF_P_
u_status.te_polarity_q$_SDFFE_PN0P_
