# Rehearsal: inverter pair of island 058 in front of u_ahb.ahb_rdata\[9\]$_DFFE_PP_/D
# Base layout: setup +563.8 ps, hold +55.4 ps at the pin,
# chosen among 125 of 125 single-load register inputs of u_ahb;
# the pair stands 3.1 um from the register.

net      eco_rehearsal_058_a
net      eco_rehearsal_058_b

connect  spare_058_inv0/A  _015464_
connect  spare_058_inv0/Y  eco_rehearsal_058_a
connect  spare_058_inv1/A  eco_rehearsal_058_a
connect  spare_058_inv1/Y  eco_rehearsal_058_b

move     u_ahb.ahb_rdata\[9\]$_DFFE_PP_/D  _015464_  eco_rehearsal_058_b
