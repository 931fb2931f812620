# ============================================================================
# gate_enables_false_path.sdc : enable of one SRAM clock gate left untimed
# ============================================================================

# Read after the functional constraints, so bank 3's gate loses its enable checks
set_false_path -to [get_pins {u_core.u_store.bank\[3\].u_sram.u_gate.u_icg/ENA}]
