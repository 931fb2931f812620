# Rehearsal: inverter pair of island 058 in front of u_ahb.ahb_rdata\[0\]$_DFFE_PP_/D
# Base layout: setup +639.6 ps, hold +50.7 ps at the pin,
# chosen among 124 of 124 single-load register inputs of u_ahb;
# the pair stands 3.9 um from the register.

net      eco_rehearsal_058_a
net      eco_rehearsal_058_b

connect  spare_058_inv0/A  _12116_
connect  spare_058_inv0/Y  eco_rehearsal_058_a
connect  spare_058_inv1/A  eco_rehearsal_058_a
connect  spare_058_inv1/Y  eco_rehearsal_058_b

move     u_ahb.ahb_rdata\[0\]$_DFFE_PP_/D  _12116_  eco_rehearsal_058_b
