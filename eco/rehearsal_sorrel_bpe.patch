# Rehearsal: inverter pair of island 074 in front of u_ahb.ahb_rdata\[30\]$_DFFE_PP_/D
# Base layout: setup +502.1 ps, hold +48.8 ps at the pin,
# chosen among 124 of 124 single-load register inputs of u_ahb;
# the pair stands 10.0 um from the register.

net      eco_rehearsal_074_a
net      eco_rehearsal_074_b

connect  spare_074_inv0/A  _015748_
connect  spare_074_inv0/Y  eco_rehearsal_074_a
connect  spare_074_inv1/A  eco_rehearsal_074_a
connect  spare_074_inv1/Y  eco_rehearsal_074_b

move     u_ahb.ahb_rdata\[30\]$_DFFE_PP_/D  _015748_  eco_rehearsal_074_b
