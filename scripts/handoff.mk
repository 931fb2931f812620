# ============================================================================
# handoff.mk : views and constraints handed to chip integration
# ============================================================================

LAYOUT_DIR ?= build/layout

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR := build/handoff

.PHONY: handoff

# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints by mode
handoff: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef views
	mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/final.gds   $(HANDOFF_DIR)/sorrel_bpe.gds
	cp $(LAYOUT_DIR)/final.v     $(HANDOFF_DIR)/sorrel_bpe.v
	cp $(LAYOUT_DIR)/final.spef  $(HANDOFF_DIR)/sorrel_bpe.spef
	cp $(VIEW_LEF) $(VIEW_LIBS)  $(HANDOFF_DIR)/
	cp constraints/func.sdc      $(HANDOFF_DIR)/sorrel_bpe_func.sdc
	cp constraints/shift.sdc     $(HANDOFF_DIR)/sorrel_bpe_shift.sdc
