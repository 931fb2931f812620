# ============================================================================
# checks.mk : layout and simulation checks beyond sign-off
# ============================================================================

BLOCK         ?= sorrel_bpe
BLOCK_BUILD   ?= build
DESIGN_JSON   ?= design.json
LAYOUT_DIR    ?= $(BLOCK_BUILD)/layout
CHECKS_DIR    ?= $(BLOCK_BUILD)/checks
CHECK_DEF     ?= $(LAYOUT_DIR)/final.def
CHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
CHECK_SPEF    ?= $(LAYOUT_DIR)/final.spef
CHECK_TIMER   ?= $(PNR)
PYTHON        ?= python3

.PHONY: checks check-clock-tree check-slvt check-scan test-scan check-four-state test-four-state

checks: check-clock-tree test-clock-tree check-slvt check-scan test-scan check-four-state test-four-state \
        gate-enables test-gate-enables sram-hold test-sram-hold power-classes test-power-classes \
        test-cell-classes test-release-inputs

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Insertion delay and skew of clk, and the slew at every clock pin of clk and
# hclk against the constraints' limit, at SS, TT and FF in func and shift,
# with the extracted parasitics of the routed block. The design description
# gives the SRAM clock pins that clk must reach.
CLOCK_TREE_JOBS ?= 3

check-clock-tree:
	@test -n "$(CHECK_TIMER)" || { echo "clock tree: FAIL (no timer command, PNR is unset)"; exit 1; }
	$(PYTHON) scripts/clock_tree_report.py --timer "$(CHECK_TIMER)" --def $(CHECK_DEF) \
	  --spef $(CHECK_SPEF) --design $(DESIGN_JSON) --jobs $(CLOCK_TREE_JOBS) --work $(CHECKS_DIR)/clock_tree

# The same layout must fail under a 10 ps clock-path limit at FF, under
# constraints that set no limit, and against one SRAM more than the design's.
.PHONY: test-clock-tree

test-clock-tree:
	@test -n "$(CHECK_TIMER)" || { echo "clock tree: FAIL (no timer command, PNR is unset)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	srams=$$($(PYTHON) scripts/block_design.py srams --design $(DESIGN_JSON)) || exit 1; \
	! $(PYTHON) scripts/clock_tree_report.py --timer "$(CHECK_TIMER)" --def $(CHECK_DEF) \
	  --spef $(CHECK_SPEF) --design $(DESIGN_JSON) --srams $$((srams + 1)) --corners ff --jobs 2 \
	  --work $(CHECKS_DIR)/clock_tree_test \
	  --mode tight=constraints/func.sdc,tests/cases/clock_tree_tight.sdc \
	  --mode unlimited=tests/cases/clock_tree_unlimited.sdc \
	  > $(CHECKS_DIR)/clock_tree_test.txt 2>&1
	grep -q "ff/tight: the clock tree of clk reaches [0-9]* SRAM clock pins, and the block has" \
	  $(CHECKS_DIR)/clock_tree_test.txt
	grep -q "ff/tight: clk slew .* exceeds 10.0 ps" $(CHECKS_DIR)/clock_tree_test.txt
	grep -q "ff/tight: hclk slew .* exceeds 10.0 ps" $(CHECKS_DIR)/clock_tree_test.txt
	grep -q "ff/unlimited: no clock-path slew limit for clk (rise and fall)" $(CHECKS_DIR)/clock_tree_test.txt
	grep -q "ff/unlimited: no clock-path slew limit for hclk (rise and fall)" $(CHECKS_DIR)/clock_tree_test.txt

check-slvt:
	$(PYTHON) scripts/slvt_share.py --def $(CHECK_DEF)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The design description gives the number of chains.
check-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --top $(BLOCK) --design $(DESIGN_JSON) \
	  --work $(CHECKS_DIR)/scan

# Chain 12 of the bad netlist has its scan enable stuck, so the shift must
# fail there and only there. The netlist takes the block's name, and a copy
# with one chain port less must fail against the design's chains.
test-scan:
	@mkdir -p $(CHECKS_DIR)
	sed 's/^module sorrel_bpe (/module $(BLOCK) (/' tests/cases/scan_chains_broken.v > $(CHECKS_DIR)/scan_chains_broken.v
	! $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_chains_broken.v --top $(BLOCK) \
	  --design $(DESIGN_JSON) --work $(CHECKS_DIR)/scan_broken > $(CHECKS_DIR)/scan_broken.txt 2>&1
	grep -q "^FAIL chain 12: first mismatch" $(CHECKS_DIR)/scan_broken.txt
	test "$$(grep -c '^FAIL chain' $(CHECKS_DIR)/scan_broken.txt)" = 1
	sed 's/\[15:0\]   scan_in,/[14:0]   scan_in,/' $(CHECKS_DIR)/scan_chains_broken.v > $(CHECKS_DIR)/scan_chains_narrow.v
	! $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_chains_narrow.v --top $(BLOCK) \
	  --design $(DESIGN_JSON) --work $(CHECKS_DIR)/scan_narrow > $(CHECKS_DIR)/scan_narrow.txt 2>&1
	grep -q "scan_in has 15 bits, the design [0-9]* chains" $(CHECKS_DIR)/scan_narrow.txt

check-four-state:
	@test -n "$(FOUR_STATE_SIM)" || { echo "four state: FAIL (FOUR_STATE_SIM is unset)"; exit 1; }
	$(FOUR_STATE_SIM) rtl $(CHECKS_DIR)/four_state_rtl
	$(FOUR_STATE_SIM) netlist $(CHECKS_DIR)/four_state_netlist $(CHECK_NETLIST)

# A stand-in whose report valid no reset reaches must fail on that output.
test-four-state:
	@test -n "$(FOUR_STATE_SIM)" || { echo "four state: FAIL (FOUR_STATE_SIM is unset)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	sed 's/^module sorrel_bpe (/module $(BLOCK) (/' tests/cases/four_state_unreset.sv > $(CHECKS_DIR)/four_state_unreset.sv
	! $(FOUR_STATE_SIM) netlist $(CHECKS_DIR)/four_state_unreset $(CHECKS_DIR)/four_state_unreset.sv \
	  > $(CHECKS_DIR)/four_state_unreset.txt 2>&1
	grep -q "report_out_valid is unknown" $(CHECKS_DIR)/four_state_unreset/sim.log
	! grep -q "stream_out_side\[0\] is unknown" $(CHECKS_DIR)/four_state_unreset/sim.log
