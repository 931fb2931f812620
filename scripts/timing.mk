# ============================================================================
# timing.mk : timing reports of the routed block
# ============================================================================

BLOCK          ?= sorrel_bpe
TOP            ?= $(BLOCK)
BLOCK_BUILD    ?= build
DESIGN_JSON    ?= design.json
LAYOUT_DIR     ?= $(BLOCK_BUILD)/layout
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml
SIGNOFF_DIR    ?= $(BLOCK_BUILD)/signoff
TIMING_DIR     ?= $(BLOCK_BUILD)/timing
PYTHON         ?= python3

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

HOLD_CELLS_DIR     ?= $(TIMING_DIR)/hold_cells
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

WORST_PATHS_DIR     ?= $(TIMING_DIR)/worst_paths
WORST_PATHS_NETLIST ?= $(LAYOUT_DIR)/final.v
WORST_PATHS_SPEF    ?= $(LAYOUT_DIR)/final.spef
WORST_PATHS_SDC     ?= constraints/func.sdc
WORST_PATHS_JOBS    ?= 2

.PHONY: worst-paths

# Worst path of each path group, setup at SS and hold at FF in func, on the
# layout in LAYOUT_DIR. The layout is not rebuilt first.
worst-paths:
	@test -n "$(PNR)" || { echo "worst paths: FAIL (no timer command, PNR is unset)"; exit 1; }
	$(PYTHON) scripts/worst_paths.py --timer "$(PNR)" --top $(TOP) --netlist $(WORST_PATHS_NETLIST) \
	  --spef $(WORST_PATHS_SPEF) --sdc $(WORST_PATHS_SDC) --jobs $(WORST_PATHS_JOBS) --work $(WORST_PATHS_DIR)

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------

CELLS_RUN          ?= layout
CELLS_NETLIST      ?= $(LAYOUT_DIR)/final.v
CELLS_POWER_REPORT ?=
CELLS_OUT          ?= $(TIMING_DIR)/cell_classes_$(CELLS_RUN).txt
CELLS_TEST_OUT     ?= $(TIMING_DIR)/cell_classes_test.txt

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

# ----------------------------------------------------------------------------
# Power by class
# ----------------------------------------------------------------------------

POWER_RUN      ?= $(SIGNOFF_DIR)/full
POWER_NAME     ?= $(notdir $(POWER_RUN))
POWER_CONFIG   ?= $(SIGNOFF_CONFIG)
POWER_OUT      ?= $(TIMING_DIR)/power_classes_$(POWER_NAME).txt
POWER_TEST_OUT ?= $(TIMING_DIR)/power_classes_test.txt

.PHONY: power-classes test-power-classes

# Power of a sign-off run by class, unit and clock gate, from the run's own
# netlist, power table, SRAM Liberty and activity. POWER_RUN may be a whole
# run or one of --only power.
power-classes:
	@mkdir -p $(dir $(POWER_OUT))
	$(PYTHON) scripts/power_classes.py --run-dir $(POWER_RUN) --config $(POWER_CONFIG) \
	  --run $(POWER_NAME) > $(POWER_OUT).new
	@mv $(POWER_OUT).new $(POWER_OUT)
	@cat $(POWER_OUT)

# A power table row that the netlist does not hold must fail.
test-power-classes:
	@mkdir -p $(dir $(POWER_TEST_OUT))
	! $(PYTHON) scripts/power_classes.py --run-dir tests/cases --config $(POWER_CONFIG) \
	  --netlist tests/cases/power_classes_stray.v --instances tests/cases/power_classes_stray.tsv \
	  > $(POWER_TEST_OUT) 2>&1
	grep -q "FAIL (rebuffer812 (BUFx2_ASAP7_75t_R) of the power table is not in the netlist)" $(POWER_TEST_OUT)

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

GATE_ENABLES_DIR      ?= $(TIMING_DIR)/gate_enables
GATE_ENABLES_NETLIST  ?= $(LAYOUT_DIR)/final.v
GATE_ENABLES_SPEF     ?= $(LAYOUT_DIR)/final.spef
GATE_ENABLES_JOBS     ?= 4
GATE_ENABLES_ARGS     ?=
GATE_ENABLES_TEST_DIR ?= $(TIMING_DIR)/gate_enables_test

.PHONY: gate-enables test-gate-enables

# Setup at SS and hold at FF on the enable of every clock gate, in func and
# shift, on the layout in LAYOUT_DIR. GATE_ENABLES_ARGS takes further options
# such as --sdc func=FILE[,FILE].
gate-enables:
	@test -n "$(PNR)" || { echo "gate enables: FAIL (no timer command, PNR is unset)"; exit 1; }
	$(PYTHON) scripts/gate_enables.py --timer "$(PNR)" --top $(TOP) --netlist $(GATE_ENABLES_NETLIST) \
	  --spef $(GATE_ENABLES_SPEF) --jobs $(GATE_ENABLES_JOBS) --work $(GATE_ENABLES_DIR) $(GATE_ENABLES_ARGS)

# A false path to the enable of bank 3's gate must fail as untimed in func.
test-gate-enables:
	@test -n "$(PNR)" || { echo "gate enables: FAIL (no timer command, PNR is unset)"; exit 1; }
	@mkdir -p $(GATE_ENABLES_TEST_DIR)
	! $(PYTHON) scripts/gate_enables.py --timer "$(PNR)" --top $(TOP) --netlist $(GATE_ENABLES_NETLIST) \
	  --spef $(GATE_ENABLES_SPEF) --jobs $(GATE_ENABLES_JOBS) --work $(GATE_ENABLES_TEST_DIR) \
	  --sdc func=constraints/func.sdc,tests/cases/gate_enables_false_path.sdc \
	  > $(GATE_ENABLES_TEST_DIR)/output.txt 2>&1
	grep -qx "gate enables: FAIL (u_core.u_store.bank\[3\].u_sram.u_gate.u_icg untimed in func (setup at SS, hold at FF))" \
	  $(GATE_ENABLES_TEST_DIR)/output.txt

# ----------------------------------------------------------------------------
# SRAM input hold
# ----------------------------------------------------------------------------

SRAM_HOLD_RUN      ?= $(SIGNOFF_DIR)/full
SRAM_HOLD_SDC      ?= constraints/func.sdc
SRAM_HOLD_OUT      ?= $(TIMING_DIR)/sram_hold_$(notdir $(SRAM_HOLD_RUN)).txt
SRAM_HOLD_TEST_OUT ?= $(TIMING_DIR)/sram_hold_test
SRAM_HOLD_SRAMS    ?=

.PHONY: sram-hold test-sram-hold

# Worst hold slack at FF into each kind of SRAM input, on the netlist and FF
# parasitics of a sign-off run. A missing kind, an unread line, a negative
# slack or an SRAM count other than the design's (or SRAM_HOLD_SRAMS) fails.
sram-hold:
	@test -n "$(PNR)" || { echo "SRAM hold: FAIL (PNR is unset)"; exit 1; }
	@mkdir -p $(dir $(SRAM_HOLD_OUT))
	srams=$(or $(SRAM_HOLD_SRAMS),$$($(PYTHON) scripts/block_design.py srams --design $(DESIGN_JSON))) || exit 1; \
	SRAM_HOLD_CORNER=ff SRAM_HOLD_TOP=$(TOP) SRAM_HOLD_SRAMS=$$srams \
	  SRAM_HOLD_NETLIST=$(SRAM_HOLD_RUN)/layout/final.v SRAM_HOLD_SPEF=$(SRAM_HOLD_RUN)/parasitics/FF.spef \
	  SRAM_HOLD_SDC=$(SRAM_HOLD_SDC) \
	  $(PNR) scripts/sram_hold.tcl > $(SRAM_HOLD_OUT).log 2>&1 || { tail -5 $(SRAM_HOLD_OUT).log; exit 1; }
	@awk '/^(hold|untimed|end)( |$$)/' $(SRAM_HOLD_OUT).log > $(SRAM_HOLD_OUT)
	@cat $(SRAM_HOLD_OUT)
	@grep -q '^end$$' $(SRAM_HOLD_OUT) || { echo "SRAM hold: FAIL (the report ends early)"; exit 1; }
	@test "$$(grep -c '^hold ' $(SRAM_HOLD_OUT))" = 4 || { echo "SRAM hold: FAIL (an SRAM input kind is untimed)"; exit 1; }
	@awk '$$1 == "hold" && $$3 < 0 { bad = 1 } END { exit bad }' $(SRAM_HOLD_OUT) \
	  || { echo "SRAM hold: FAIL (negative slack)"; exit 1; }
	@echo "SRAM hold: PASS"

# A hold uncertainty of 60 ps must make the SRAM inputs fail, and so must a
# count of one SRAM.
test-sram-hold:
	@mkdir -p $(dir $(SRAM_HOLD_TEST_OUT))
	! $(MAKE) --no-print-directory sram-hold SRAM_HOLD_SDC=constraints/func.sdc,tests/cases/sram_hold_uncertainty.sdc \
	  SRAM_HOLD_OUT=$(SRAM_HOLD_TEST_OUT).txt > $(SRAM_HOLD_TEST_OUT).out 2>&1
	grep -q "SRAM hold: FAIL (negative slack)" $(SRAM_HOLD_TEST_OUT).out
	! $(MAKE) --no-print-directory sram-hold SRAM_HOLD_SRAMS=1 SRAM_HOLD_OUT=$(SRAM_HOLD_TEST_OUT)_count.txt \
	  > $(SRAM_HOLD_TEST_OUT)_count.out 2>&1
	grep -q "found [0-9]* SRAMs, not '1'" $(SRAM_HOLD_TEST_OUT)_count.out
