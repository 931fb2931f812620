# ============================================================================
# checks.mk : layout and simulation checks beyond sign-off
# ============================================================================

BLOCK         ?= sorrel_bpe
TOP           ?= $(BLOCK)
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
        test-cell-classes test-release-inputs check-spares test-spares test-clock-tree-spares test-spare-classes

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

# A register on a spare tie net counts as unclocked unless it is a spare of
# that island, so a register file flop moved onto island 000's low tie net
# must be reported, and no spare flop with it.
.PHONY: test-clock-tree-spares

test-clock-tree-spares:
	@test -n "$(CHECK_TIMER)" || { echo "clock tree: FAIL (no timer command, PNR is unset)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	pin=$$(grep -o -m1 '( u_ahb[^ \\]* CLK )' $(CHECK_DEF) | head -1) && test -n "$$pin" && \
	PIN="$$pin" awk '{ at = index($$0, ENVIRON["PIN"]) } \
	  at { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["PIN"])) } \
	  $$1 == "-" && $$2 == "spare_000_lo" { $$0 = "    - spare_000_lo " ENVIRON["PIN"] substr($$0, index($$0, "spare_000_lo") + 12) } \
	  1' \
	  $(CHECK_DEF) > $(CHECKS_DIR)/clock_tree_tied.def && \
	! $(PYTHON) scripts/clock_tree_report.py --timer "$(CHECK_TIMER)" --def $(CHECKS_DIR)/clock_tree_tied.def \
	  --spef $(CHECK_SPEF) --design $(DESIGN_JSON) --corners ff --mode func=constraints/func.sdc --jobs 1 \
	  --work $(CHECKS_DIR)/clock_tree_tied > $(CHECKS_DIR)/clock_tree_tied.txt 2>&1 && \
	grep -qF "ff/func: register clock pin $$(echo "$$pin" | awk '{ print $$2 }')/CLK is reached by no clock" \
	  $(CHECKS_DIR)/clock_tree_tied.txt
	grep -q "left out: [1-9][0-9]* spare flop clock pins" $(CHECKS_DIR)/clock_tree_tied.txt
	! grep -q "register clock pin spare_" $(CHECKS_DIR)/clock_tree_tied.txt

check-slvt:
	$(PYTHON) scripts/slvt_share.py --def $(CHECK_DEF)

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

SPARE_CHECK = $(PYTHON) scripts/spare_check.py --design $(DESIGN_JSON)

# On an ECO layout SPARE_PATCH names the patch, whose spares may be in use.
SPARE_PATCH ?=

.PHONY: check-spares test-spares test-spare-classes

check-spares:
	$(SPARE_CHECK) $(if $(SPARE_PATCH),--patch $(SPARE_PATCH)) --def $(CHECK_DEF) --netlist $(CHECK_NETLIST)

# Each copy of the layout carries one fault, which must fail with its own
# message: a spare input on a port net, a spare output that drives the
# same net, and the middle island taken out of the DEF and the netlist.
test-spares:
	@mkdir -p $(CHECKS_DIR)
	awk '/ spare_001_nand0 \(/ { inside = 1 } inside && !done && sub(/\(spare_001_lo\)/, "(hresetn)") { done = 1 } \
	  /;/ { inside = 0 } 1' $(CHECK_NETLIST) > $(CHECKS_DIR)/spare_input.v
	! $(SPARE_CHECK) --no-leakage --def $(CHECK_DEF) --netlist $(CHECKS_DIR)/spare_input.v \
	  > $(CHECKS_DIR)/spare_input.txt 2>&1
	grep -q "^FAIL spare input spare_001_nand0/[AB] is on net hresetn, driven by" $(CHECKS_DIR)/spare_input.txt
	awk '/ spare_002_inv0 \(/ && !done { sub(/ spare_002_inv0 \(/, " spare_002_inv0 (.Y(hresetn), "); done = 1 } 1' \
	  $(CHECK_NETLIST) > $(CHECKS_DIR)/spare_output.v
	! $(SPARE_CHECK) --no-leakage --def $(CHECK_DEF) --netlist $(CHECKS_DIR)/spare_output.v \
	  > $(CHECKS_DIR)/spare_output.txt 2>&1
	grep -q "^FAIL spare output spare_002_inv0/Y is not open: net hresetn reaches" $(CHECKS_DIR)/spare_output.txt
	number=$$(printf '%03d' $$(( $$(grep -c '^ *- spare_[0-9]*_tielo ' $(CHECK_DEF)) / 2 ))) && \
	ISLAND="spare_$${number}_" awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; if (/^END COMPONENTS/) inside = 0; \
	    if (inside && $$1 == "-" && index($$2, ENVIRON["ISLAND"]) == 1) removed++; next } \
	  /^COMPONENTS / { inside = 1; print "COMPONENTS", $$2 - removed, ";"; next } /^END COMPONENTS/ { inside = 0 } \
	  !(inside && $$1 == "-" && index($$2, ENVIRON["ISLAND"]) == 1)' $(CHECK_DEF) $(CHECK_DEF) \
	  > $(CHECKS_DIR)/spare_island.def && \
	ISLAND="spare_$${number}_" awk 'index($$2, ENVIRON["ISLAND"]) == 1 && $$3 ~ /^\(/ { skip = 1 } !skip { print } \
	  skip && /;/ { skip = 0 }' $(CHECK_NETLIST) > $(CHECKS_DIR)/spare_island.v && \
	! $(SPARE_CHECK) --no-leakage --def $(CHECKS_DIR)/spare_island.def --netlist $(CHECKS_DIR)/spare_island.v \
	  > $(CHECKS_DIR)/spare_island.txt 2>&1 && \
	grep -q "^FAIL island $$number is missing" $(CHECKS_DIR)/spare_island.txt

# A spare gate renamed out of its island feeds nothing, so the cell and
# power classes must both stop at it.
test-spare-classes:
	@mkdir -p $(CHECKS_DIR)
	sed 's/ spare_000_nand0 (/ dead_nand0 (/' $(CHECK_NETLIST) > $(CHECKS_DIR)/spare_dead_gate.v
	! $(PYTHON) scripts/cell_classes.py --netlist $(CHECKS_DIR)/spare_dead_gate.v > $(CHECKS_DIR)/spare_dead_gate.txt 2>&1
	grep -q "cell classes: FAIL (cannot class dead_nand0 (NAND2x1_ASAP7_75t_R): it feeds no register" \
	  $(CHECKS_DIR)/spare_dead_gate.txt
	! $(PYTHON) scripts/power_classes.py --run-dir tests/cases --config signoff/$(BLOCK).toml \
	  --netlist $(CHECKS_DIR)/spare_dead_gate.v --instances tests/cases/power_classes_stray.tsv \
	  > $(CHECKS_DIR)/spare_dead_power.txt 2>&1
	grep -q "power classes: FAIL (cannot class dead_nand0 (NAND2x1_ASAP7_75t_R): it feeds no register" \
	  $(CHECKS_DIR)/spare_dead_power.txt

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The design description gives the number of chains. No chain may start or
# end behind a clock gate that the clock tree balances early.
SCAN_EARLY_GATES := $(shell sed -n 's/^set clock_early_gates *{\(.*\)}/\1/p' flow/settings.tcl)

check-scan:
	@test -n "$(SCAN_EARLY_GATES)" || { echo "scan shift: FAIL (no early clock gates in flow/settings.tcl)"; exit 1; }
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --top $(TOP) --design $(DESIGN_JSON) \
	  --work $(CHECKS_DIR)/scan $(addprefix --early-gate ,$(SCAN_EARLY_GATES))

# Chain 12 of the bad netlist has its scan enable stuck, so the shift must
# fail there and only there. The netlist takes the top module's name, and a copy
# with one chain port less must fail against the design's chains.
test-scan:
	@mkdir -p $(CHECKS_DIR)
	sed 's/^module sorrel_bpe (/module $(TOP) (/' tests/cases/scan_chains_broken.v > $(CHECKS_DIR)/scan_chains_broken.v
	! $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_chains_broken.v --top $(TOP) \
	  --design $(DESIGN_JSON) --work $(CHECKS_DIR)/scan_broken > $(CHECKS_DIR)/scan_broken.txt 2>&1
	grep -q "^FAIL chain 12: first mismatch" $(CHECKS_DIR)/scan_broken.txt
	test "$$(grep -c '^FAIL chain' $(CHECKS_DIR)/scan_broken.txt)" = 1
	sed 's/\[15:0\]   scan_in,/[14:0]   scan_in,/' $(CHECKS_DIR)/scan_chains_broken.v > $(CHECKS_DIR)/scan_chains_narrow.v
	! $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_chains_narrow.v --top $(TOP) \
	  --design $(DESIGN_JSON) --work $(CHECKS_DIR)/scan_narrow > $(CHECKS_DIR)/scan_narrow.txt 2>&1
	grep -q "scan_in has 15 bits, the design [0-9]* chains" $(CHECKS_DIR)/scan_narrow.txt
	gates=$$(sed -n 's/^ *ICGx[0-9]*_ASAP7_75t_[A-Z]* \\\?\([^ ]*\) .*/\1/p' $(CHECK_NETLIST) | sed 's/\\//g'); \
	! $(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --top $(TOP) --design $(DESIGN_JSON) \
	  --work $(CHECKS_DIR)/scan_early $$(printf -- '--early-gate %s ' $$gates) > $(CHECKS_DIR)/scan_early.txt 2>&1
	grep -q "^FAIL early gate: chain [0-9]* starts on" $(CHECKS_DIR)/scan_early.txt

check-four-state:
	@test -n "$(FOUR_STATE_SIM)" || { echo "four state: FAIL (FOUR_STATE_SIM is unset)"; exit 1; }
	$(FOUR_STATE_SIM) rtl $(CHECKS_DIR)/four_state_rtl
	$(FOUR_STATE_SIM) netlist $(CHECKS_DIR)/four_state_netlist $(CHECK_NETLIST)

# A stand-in whose report valid no reset reaches must fail on that output.
test-four-state:
	@test -n "$(FOUR_STATE_SIM)" || { echo "four state: FAIL (FOUR_STATE_SIM is unset)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	sed 's/^module sorrel_bpe (/module $(TOP) (/' tests/cases/four_state_unreset.sv > $(CHECKS_DIR)/four_state_unreset.sv
	! $(FOUR_STATE_SIM) netlist $(CHECKS_DIR)/four_state_unreset $(CHECKS_DIR)/four_state_unreset.sv \
	  > $(CHECKS_DIR)/four_state_unreset.txt 2>&1
	grep -q "report_out_valid is unknown" $(CHECKS_DIR)/four_state_unreset/sim.log
	! grep -q "stream_out_side\[0\] is unknown" $(CHECKS_DIR)/four_state_unreset/sim.log
