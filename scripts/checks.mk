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

.PHONY: checks check-clock-tree check-slvt check-scan check-four-state

checks: check-clock-tree check-slvt check-scan check-four-state

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Insertion delay and skew of clk at SS, TT and FF in func and shift, with
# the extracted parasitics of the routed block.
check-clock-tree:
	@test -n "$(CHECK_TIMER)" || { echo "clock tree: FAIL (no timer command, PNR is unset)"; exit 1; }
	$(PYTHON) scripts/clock_tree_report.py --timer "$(CHECK_TIMER)" --def $(CHECK_DEF) \
	  --spef $(CHECK_SPEF) --work $(CHECKS_DIR)/clock_tree

check-slvt:
	$(PYTHON) scripts/slvt_share.py --def $(CHECK_DEF)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

check-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/scan

check-four-state:
	@test -n "$(FOUR_STATE_SIM)" || { echo "four state: FAIL (FOUR_STATE_SIM is unset)"; exit 1; }
	$(FOUR_STATE_SIM) rtl $(CHECKS_DIR)/four_state_rtl
	$(FOUR_STATE_SIM) netlist $(CHECKS_DIR)/four_state_netlist $(CHECK_NETLIST)
