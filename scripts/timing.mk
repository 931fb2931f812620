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

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------

CELLS_RUN          ?= layout
CELLS_NETLIST      ?= $(LAYOUT_DIR)/final.v
CELLS_POWER_REPORT ?=
CELLS_OUT          ?= build/timing/cell_classes_$(CELLS_RUN).txt
CELLS_TEST_OUT     ?= build/timing/cell_classes_test.txt

.PHONY: cell-classes test-cell-classes

# Cells and cell area of a flat netlist by class, with the logic of each unit
# found by connectivity. CELLS_POWER_REPORT names a sign-off report.json whose
# total power is printed beside the table.
cell-classes:
	@mkdir -p $(dir $(CELLS_OUT))
	$(PYTHON) scripts/cell_classes.py --netlist $(CELLS_NETLIST) --run $(CELLS_RUN) \
	  $(if $(CELLS_POWER_REPORT),--power-report $(CELLS_POWER_REPORT)) > $(CELLS_OUT).new
	@mv $(CELLS_OUT).new $(CELLS_OUT)
	@cat $(CELLS_OUT)

# A control register behind a latch, which no class takes, must fail.
test-cell-classes:
	@mkdir -p $(dir $(CELLS_TEST_OUT))
	! $(PYTHON) scripts/cell_classes.py --netlist tests/cases/cell_classes_unknown.v > $(CELLS_TEST_OUT) 2>&1
	grep -q "FAIL (cannot class u_core.u_ctrl.mode_latch: DHLx1_ASAP7_75t_L is clocked" $(CELLS_TEST_OUT)
