# ============================================================================
# checks.mk : layout and simulation checks beyond sign-off
# ============================================================================

LAYOUT_DIR    ?= build/layout
CHECKS_DIR    ?= build/checks
CHECK_DEF     ?= $(LAYOUT_DIR)/final.def
CHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
CHECK_SPEF    ?= $(LAYOUT_DIR)/final.spef
CHECK_TIMER   ?= $(PNR)
PYTHON        ?= python3

.PHONY: checks check-clock-tree check-slvt check-scan test-scan check-four-state

checks: check-clock-tree test-clock-tree check-slvt check-scan test-scan check-four-state \
        gate-enables test-gate-enables sram-hold test-sram-hold power-classes test-power-classes \
        test-cell-classes test-release-inputs

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Insertion delay and skew of clk, and the slew at every clock pin of clk and
# hclk against the constraints' limit, at SS, TT and FF in func and shift,
# with the extracted parasitics of the routed block.
CLOCK_TREE_JOBS ?= 3

check-clock-tree:
	@test -n "$(CHECK_TIMER)" || { echo "clock tree: FAIL (no timer command, PNR is unset)"; exit 1; }
	$(PYTHON) scripts/clock_tree_report.py --timer "$(CHECK_TIMER)" --def $(CHECK_DEF) \
	  --spef $(CHECK_SPEF) --jobs $(CLOCK_TREE_JOBS) --work $(CHECKS_DIR)/clock_tree

# The same layout must fail under a 10 ps clock-path limit at FF, and under
# constraints that set no limit.
.PHONY: test-clock-tree

test-clock-tree:
	@test -n "$(CHECK_TIMER)" || { echo "clock tree: FAIL (no timer command, PNR is unset)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	! $(PYTHON) scripts/clock_tree_report.py --timer "$(CHECK_TIMER)" --def $(CHECK_DEF) \
	  --spef $(CHECK_SPEF) --corners ff --jobs 2 --work $(CHECKS_DIR)/clock_tree_test \
	  --mode tight=constraints/func.sdc,tests/cases/clock_tree_tight.sdc \
	  --mode unlimited=tests/cases/clock_tree_unlimited.sdc \
	  > $(CHECKS_DIR)/clock_tree_test.txt 2>&1
	grep -q "ff/tight: clk slew .* exceeds 10.0 ps" $(CHECKS_DIR)/clock_tree_test.txt
	grep -q "ff/tight: hclk slew .* exceeds 10.0 ps" $(CHECKS_DIR)/clock_tree_test.txt
	grep -q "ff/unlimited: no clock-path slew limit for clk (rise and fall)" $(CHECKS_DIR)/clock_tree_test.txt
	grep -q "ff/unlimited: no clock-path slew limit for hclk (rise and fall)" $(CHECKS_DIR)/clock_tree_test.txt

check-slvt:
	$(PYTHON) scripts/slvt_share.py --def $(CHECK_DEF)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

check-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/scan

# Chain 12 of the bad netlist has its scan enable stuck, so the shift must
# fail there and only there.
test-scan:
	@mkdir -p $(CHECKS_DIR)
	! $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_chains_broken.v \
	  --work $(CHECKS_DIR)/scan_broken > $(CHECKS_DIR)/scan_broken.txt 2>&1
	grep -q "^FAIL chain 12: first mismatch" $(CHECKS_DIR)/scan_broken.txt
	test "$$(grep -c '^FAIL chain' $(CHECKS_DIR)/scan_broken.txt)" = 1

check-four-state:
	@test -n "$(FOUR_STATE_SIM)" || { echo "four state: FAIL (FOUR_STATE_SIM is unset)"; exit 1; }
	$(FOUR_STATE_SIM) rtl $(CHECKS_DIR)/four_state_rtl
	$(FOUR_STATE_SIM) netlist $(CHECKS_DIR)/four_state_netlist $(CHECK_NETLIST)
