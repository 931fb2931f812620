# Rehearsal: inverter pair of island 074 in front of u_ahb.ahb_rdata\[0\]$_DFFE_PP_/D
# Base layout: setup +639.9 ps, hold +55.4 ps at the pin,
# chosen among 124 of 124 single-load register inputs of u_ahb;
# the pair stands 2.5 um from the register.

net      eco_rehearsal_074_a
net      eco_rehearsal_074_b

connect  spare_074_inv0/A  _017508_
connect  spare_074_inv0/Y  eco_rehearsal_074_a
connect  spare_074_inv1/A  eco_rehearsal_074_a
connect  spare_074_inv1/Y  eco_rehearsal_074_b

move     u_ahb.ahb_rdata\[0\]$_DFFE_PP_/D  _017508_  eco_rehearsal_074_b
