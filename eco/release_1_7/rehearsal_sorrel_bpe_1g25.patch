# Rehearsal: inverter pair of island 058 in front of u_ahb.ahb_rdata\[10\]$_DFFE_PP_/D
# Base layout: setup +659.3 ps, hold +53.5 ps at the pin,
# chosen among 124 of 124 single-load register inputs of u_ahb;
# the pair stands 5.1 um from the register.

net      eco_rehearsal_058_a
net      eco_rehearsal_058_b

connect  spare_058_inv0/A  _017811_
connect  spare_058_inv0/Y  eco_rehearsal_058_a
connect  spare_058_inv1/A  eco_rehearsal_058_a
connect  spare_058_inv1/Y  eco_rehearsal_058_b

move     u_ahb.ahb_rdata\[10\]$_DFFE_PP_/D  _017811_  eco_rehearsal_058_b
