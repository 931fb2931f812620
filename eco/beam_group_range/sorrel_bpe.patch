# ============================================================================
# sorrel_bpe.patch : BEAM_GROUP bit 3 on the spares of layout r24
# ============================================================================

# Existing nets, as the base netlist names them:
#   _015334_  BEAM_GROUP write in its data phase       _015335_  its inverse
#   net19296  ahb_wdata[3] after its input buffer      _015753_  hresetn, inverted
#   _015392_  PENDING or an illegal field, to the legal-set AO221 (APPLY term)
#   _015126_  ahb_addr[4:2] = 3'b011                   _015129_  ahb_addr[5], inverted
#   _015438_  read data enable                         _015518_  read data bit 3, next value

net  eco_beam_group_high_n
net  eco_beam_group_high
net  eco_beam_group_next_n
net  eco_beam_group_next
net  eco_beam_group_d
net  eco_legal_other_n
net  eco_legal_refuse
net  eco_read_select_n
net  eco_read_enable_n
net  eco_read_term
net  eco_read_d

# Bit 3 register on the hclk leaf of BEAM_GROUP bits 0 and 2, cut into chain
# 15 between u_ahb.cfg[81] and u_ahb.cfg[79]
connect  spare_074_flop0/CLK  clknet_leaf_4_hclk
connect  spare_074_flop0/D    eco_beam_group_d
connect  spare_074_flop0/SE   net43377
connect  spare_074_flop0/SI   _000202_
connect  spare_074_flop0/QN   eco_beam_group_high_n

move     u_ahb.cfg\[79\]$_SDFF_PP0_/SI  _000202_  eco_beam_group_high_n

# Data-phase view of bit 3: the write's data bit, else the register
connect  spare_074_inv0/A     eco_beam_group_high_n
connect  spare_074_inv0/Y     eco_beam_group_high
connect  spare_074_aoi/A1     _015334_
connect  spare_074_aoi/A2     net19296
connect  spare_074_aoi/B1     _015335_
connect  spare_074_aoi/B2     eco_beam_group_high
connect  spare_074_aoi/Y      eco_beam_group_next_n
connect  spare_074_inv1/A     eco_beam_group_next_n
connect  spare_074_inv1/Y     eco_beam_group_next

# Synchronous fabric reset
connect  spare_074_nor0/A     _015753_
connect  spare_074_nor0/B     eco_beam_group_next_n
connect  spare_074_nor0/Y     eco_beam_group_d

# Legal-set check: APPLY is refused with bit 3 set
connect  spare_058_inv0/A     _015392_
connect  spare_058_inv0/Y     eco_legal_other_n
connect  spare_058_nand0/A    eco_legal_other_n
connect  spare_058_nand0/B    eco_beam_group_next_n
connect  spare_058_nand0/Y    eco_legal_refuse

move     _050669_/B2  _015392_  eco_legal_refuse

# Read of bit 3 at address 0x00C. BEAM_GROUP reads 0 there in the base, so
# the term can be added by XOR.
connect  spare_074_nand0/A    _015126_
connect  spare_074_nand0/B    eco_beam_group_next
connect  spare_074_nand0/Y    eco_read_select_n
connect  spare_074_nand1/A    _015438_
connect  spare_074_nand1/B    _015129_
connect  spare_074_nand1/Y    eco_read_enable_n
connect  spare_074_nor1/A     eco_read_select_n
connect  spare_074_nor1/B     eco_read_enable_n
connect  spare_074_nor1/Y     eco_read_term
connect  spare_074_xor/A      _015518_
connect  spare_074_xor/B      eco_read_term
connect  spare_074_xor/Y      eco_read_d

move     u_ahb.ahb_rdata\[3\]$_DFFE_PP_/D  _015518_  eco_read_d

# Neighbours whose wires the detailed router moves when it routes the nets
# above, named so that every rerouted net is in the patch
reroute  _015314_  _015331_  _015427_  _015437_
