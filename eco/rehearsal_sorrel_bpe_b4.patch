# Rehearsal: inverter pair of island 058 in front of u_ahb.ahb_rdata\[11\]$_DFFE_PP_/D
# Base layout: setup +571.6 ps, hold +43.3 ps at the pin,
# chosen among 125 of 125 single-load register inputs of u_ahb;
# the pair stands 3.2 um from the register.

net      eco_rehearsal_058_a
net      eco_rehearsal_058_b

connect  spare_058_inv0/A  _12213_
connect  spare_058_inv0/Y  eco_rehearsal_058_a
connect  spare_058_inv1/A  eco_rehearsal_058_a
connect  spare_058_inv1/Y  eco_rehearsal_058_b

move     u_ahb.ahb_rdata\[11\]$_DFFE_PP_/D  _12213_  eco_rehearsal_058_b
