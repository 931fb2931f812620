# ============================================================================
# sorrel_bpe_b4.patch : BEAM_GROUP bit 3 on the spares of layout b4_6
# ============================================================================

# Existing nets, as the base netlist names them:
#   _11783_   BEAM_GROUP write in its data phase       _11784_   its inverse
#   net25137  ahb_wdata[3] after its input buffer      _12118_   hresetn, inverted
#   _11769_   illegal fields, to the legal-set OA21 (APPLY term)
#   _11653_   ahb_addr[3:2] = 2'b11                    _11655_   ahb_addr[4], inverted
#   _11770_   ahb_addr[5], inverted                    _11823_   read data enable
#   _11894_   read data bit 3, next value

net  eco_beam_group_high_n
net  eco_beam_group_high
net  eco_beam_group_next_n
net  eco_beam_group_next
net  eco_beam_group_d
net  eco_legal_other_n
net  eco_legal_refuse
net  eco_read_select_n
net  eco_read_address_n
net  eco_read_select
net  eco_read_term_n
net  eco_read_d

# Bit 3 register on the hclk leaf of BEAM_GROUP bits 0 and 1, cut into chain
# 15 between u_ahb.cfg[17] and u_ahb.cfg[79]
connect  spare_058_flop0/CLK  clknet_leaf_13_hclk
connect  spare_058_flop0/D    eco_beam_group_d
connect  spare_058_flop0/SE   net55285
connect  spare_058_flop0/SI   _00138_
connect  spare_058_flop0/QN   eco_beam_group_high_n

move     u_ahb.cfg\[79\]$_SDFF_PP0_/SI  _00138_  eco_beam_group_high_n

# Data-phase view of bit 3: the write's data bit, else the register
connect  spare_058_inv0/A     eco_beam_group_high_n
connect  spare_058_inv0/Y     eco_beam_group_high
connect  spare_058_aoi/A1     _11783_
connect  spare_058_aoi/A2     net25137
connect  spare_058_aoi/B1     _11784_
connect  spare_058_aoi/B2     eco_beam_group_high
connect  spare_058_aoi/Y      eco_beam_group_next_n
connect  spare_058_inv1/A     eco_beam_group_next_n
connect  spare_058_inv1/Y     eco_beam_group_next

# Synchronous fabric reset
connect  spare_058_nor0/A     _12118_
connect  spare_058_nor0/B     eco_beam_group_next_n
connect  spare_058_nor0/Y     eco_beam_group_d

# Legal-set check: APPLY is refused with bit 3 set
connect  spare_038_inv0/A     _11769_
connect  spare_038_inv0/Y     eco_legal_other_n
connect  spare_038_nand0/A    eco_legal_other_n
connect  spare_038_nand0/B    eco_beam_group_next_n
connect  spare_038_nand0/Y    eco_legal_refuse

move     _42150_/A2  _11769_  eco_legal_refuse

# Read of bit 3 at address 0x00C. BEAM_GROUP reads 0 there in the base, so
# the term can be added by XNOR with its inverse.
connect  spare_058_nand0/A    _11653_
connect  spare_058_nand0/B    eco_beam_group_next
connect  spare_058_nand0/Y    eco_read_select_n
connect  spare_031_nand0/A    _11655_
connect  spare_031_nand0/B    _11770_
connect  spare_031_nand0/Y    eco_read_address_n
connect  spare_058_nor1/A     eco_read_select_n
connect  spare_058_nor1/B     eco_read_address_n
connect  spare_058_nor1/Y     eco_read_select
connect  spare_058_nand1/A    eco_read_select
connect  spare_058_nand1/B    _11823_
connect  spare_058_nand1/Y    eco_read_term_n
connect  spare_058_xnor/A     _11894_
connect  spare_058_xnor/B     eco_read_term_n
connect  spare_058_xnor/Y     eco_read_d

move     u_ahb.ahb_rdata\[3\]$_DFFE_PP_/D  _11894_  eco_read_d

# Neighbours whose wires the detailed router moves when it routes the nets
# above, named so that every rerouted net is in the patch
reroute  _11904_  _12076_  net25119
