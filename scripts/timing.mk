# ============================================================================
# timing.mk : timing reports of the routed block
# ============================================================================

LAYOUT_DIR ?= build/layout
PYTHON     ?= python3

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

HOLD_CELLS_DIR     ?= build/timing/hold_cells
HOLD_CELLS_RUN     ?= r8
HOLD_CELLS_DEF     ?= $(LAYOUT_DIR)/final.def
HOLD_CELLS_NETLIST ?= $(LAYOUT_DIR)/final.v
HOLD_CELLS_SPEF    ?= $(LAYOUT_DIR)/final.spef

.PHONY: hold-cells

# Hold cells of the layout in LAYOUT_DIR by the paths they serve, at FF and
# SS in func with the scan enable free, as the layout flow repairs them.
hold-cells:
	@test -n "$(PNR)" || { echo "hold cells: FAIL (no timer command, PNR is unset)"; exit 1; }
	$(PYTHON) scripts/hold_cells.py --timer "$(PNR)" --run $(HOLD_CELLS_RUN) \
	  --def $(HOLD_CELLS_DEF) --netlist $(HOLD_CELLS_NETLIST) --spef $(HOLD_CELLS_SPEF) \
	  --stage cts=$(LAYOUT_DIR)/3_cts.def --stage route=$(LAYOUT_DIR)/4_route.def \
	  --work $(HOLD_CELLS_DIR)/$(HOLD_CELLS_RUN)

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

WORST_PATHS_DIR     ?= build/timing/worst_paths
WORST_PATHS_NETLIST ?= $(LAYOUT_DIR)/final.v
WORST_PATHS_SPEF    ?= $(LAYOUT_DIR)/final.spef
WORST_PATHS_SDC     ?= constraints/func.sdc

.PHONY: worst-paths

# Worst path of each path group, setup at SS and hold at FF in func, on the
# layout in LAYOUT_DIR. The layout is not rebuilt first.
worst-paths:
	@test -n "$(PNR)" || { echo "worst paths: FAIL (no timer command, PNR is unset)"; exit 1; }
	$(PYTHON) scripts/worst_paths.py --timer "$(PNR)" --netlist $(WORST_PATHS_NETLIST) \
	  --spef $(WORST_PATHS_SPEF) --sdc $(WORST_PATHS_SDC) --work $(WORST_PATHS_DIR)
