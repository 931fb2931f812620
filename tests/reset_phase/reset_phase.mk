# ============================================================================
# reset_phase.mk : compute reset swept over the hclk phase
# ============================================================================

RESET_PHASE_DIR   ?= $(BLOCK_BUILD)/reset_phase
RESET_PHASE_SIM   ?= sh tools/reset_phase.sh
RESET_PHASE_RTL   ?= $(RTL_FILES)
RESET_PHASE_BENCH := tests/reset_phase/reset_phase_tb.sv
RESET_CYCLES      ?= 16

# Clock periods and design defines from the design description
reset_phase_json     = python3 -c "import json, math; design = json.load(open('$(DESIGN_JSON)')); \
                         period = {clock['port']: clock['period_ns'] for clock in design['clocks']}; $(1)"
RESET_PHASE_PERIOD  := $(shell $(call reset_phase_json,print(period['clk'])))
RESET_PHASE_DEFINES := $(shell $(call reset_phase_json,print(' '.join('+define+' + name for name in design.get('defines', [])))))

# The minimum in simulation is floor(2 Thclk / Tclk) + 3 cycles (Sorrel-BPE
# Specification, section 9.2), and the bad input is one cycle shorter.
RESET_PHASE_SHORT   := $(shell $(call reset_phase_json,print(2 + math.floor(2 * period['hclk'] / period['clk'] + 1e-9))))

RESET_PHASE_ARGS     = +period_ns=$(RESET_PHASE_PERIOD)

.PHONY: reset-phase test-reset-phase

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(RESET_PHASE_DIR)/models/models.f: scripts/cell_models.py tests/scan/icg_model.v
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/cell_models.py $(@D)/cells > $(@D)/cells.txt
	{ cat $(@D)/cells.txt; echo tests/scan/icg_model.v; echo $(PLATFORM_DIR)/verilog/fakeram_256x128.v; } > $@

$(RESET_PHASE_DIR)/files.f: $(RESET_PHASE_DIR)/models/models.f $(DESIGN_JSON) FORCE
	@test -n "$(RESET_PHASE_PERIOD)" || { echo "RESET_PHASE FAIL: no clk period in $(DESIGN_JSON)"; exit 1; }
	{ cat $<; echo +incdir+tests; echo +define+BPE_DUT=$(TOP); for define in $(RESET_PHASE_DEFINES); do echo $$define; done; \
	  for file in $(RESET_PHASE_RTL) $(RESET_PHASE_BENCH); do echo $$file; done; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

reset-phase: $(RESET_PHASE_DIR)/files.f
	$(RESET_PHASE_SIM) $(RESET_PHASE_DIR)/sim $(RESET_PHASE_DIR)/files.f $(RESET_PHASE_ARGS) \
	  +reset_cycles=$(RESET_CYCLES)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A reset one cycle below the simulated minimum must fail at some phase, with
# a take of a request that the fabric side has already withdrawn.
test-reset-phase: $(RESET_PHASE_DIR)/files.f
	! $(RESET_PHASE_SIM) $(RESET_PHASE_DIR)/sim_short $(RESET_PHASE_DIR)/files.f $(RESET_PHASE_ARGS) \
	  +reset_cycles=$(RESET_PHASE_SHORT)
	grep -q '^RESET_PHASE FAIL: [0-9]* of ' $(RESET_PHASE_DIR)/sim_short/sim.log
	grep -q 'with the request withdrawn' $(RESET_PHASE_DIR)/sim_short/sim.log
	@echo "test-reset-phase: PASS (rst_n low $(RESET_PHASE_SHORT) cycles failed)"
