# ============================================================================
# inject.mk : holding set injection runs of the testbench
# ============================================================================

INJECT_DIR      ?= $(BLOCK_BUILD)/inject
INJECT_RTL      ?= $(RTL_FILES)
INJECT_SOURCES  := tb/bpe_tb_pkg.sv tb/sorrel_bpe_tb.sv tests/inject/bpe_inject_tb.sv
INJECT_HEADERS  := $(wildcard tb/*.svh)
INJECT_PLUSARGS := +test=inject
INJECT_BENCH    := $(INJECT_DIR)/verilator/obj/bench

# The clk period of the level, as the sign-off bench takes it
INJECT_PERIOD    = +period_ns=$(or $(shell $(PYTHON) scripts/block_design.py clk_period_ns --design $(DESIGN_JSON)),\
                     $(error inject: no clk period in $(DESIGN_JSON)))

# Block under test and case folder, as the design description's bench defines
# them, and the design defines of the level
bench_define     = python3 -c "import json; print((json.load(open('$(DESIGN_JSON)'))['bench'].get('defines') \
                     or {}).get('$(1)', '$(2)'))"
INJECT_DUT      := $(shell $(call bench_define,BPE_DUT,$(TOP)))
INJECT_CASES    := $(shell $(call bench_define,BPE_CASES,tests/cases))
INJECT_DEFINES  := $(strip +define+BPE_DUT=$(INJECT_DUT) +define+BPE_CASES=$(INJECT_CASES) \
                   $(addprefix +define+,$(shell python3 scripts/block_design.py defines --design $(DESIGN_JSON))))

# A run passes on the line BENCH PASS with no failure anywhere in its log
inject_passed = grep -qx 'BENCH PASS' $(1) && ! grep -qE 'FAIL|%Error|Assertion failed' $(1)

.PHONY: inject inject-verilator test-inject

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The kit's SRAM model ORs each write into the old word, so the runs use a
# copy with plain writes.
$(INJECT_DIR)/models/models.f: scripts/cell_models.py tests/scan/icg_model.v
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/cell_models.py $(@D)/cells > $(@D)/cells.txt
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $(PLATFORM_DIR)/verilog/fakeram_256x128.v > $(@D)/fakeram_256x128.v
	grep -q 'mem\[addr_in\] <= (wd_in);' $(@D)/fakeram_256x128.v \
	  || { echo "inject: FAIL (no write found in the SRAM model)"; exit 1; }
	{ cat $(@D)/cells.txt; echo tests/scan/icg_model.v; echo $(@D)/fakeram_256x128.v; } > $@

$(INJECT_DIR)/files.f: $(INJECT_DIR)/models/models.f $(DESIGN_JSON) FORCE
	{ cat $<; echo +incdir+tb; for define in $(INJECT_DEFINES); do echo $$define; done; \
	  for file in $(INJECT_RTL) $(INJECT_SOURCES); do echo $$file; done; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Project simulator
# ----------------------------------------------------------------------------

inject: $(INJECT_DIR)/files.f $(INJECT_CASES)/inject.hex
	@test -n "$(INJECT_SIM)" || { echo "inject: FAIL (INJECT_SIM is unset)"; exit 1; }
	$(INJECT_SIM) $(INJECT_DIR)/sim $(INJECT_DIR)/files.f $(INJECT_PLUSARGS) $(INJECT_PERIOD)

# ----------------------------------------------------------------------------
# Verilator, built as the sign-off bench is
# ----------------------------------------------------------------------------

# The bench's initial block becomes one function of about 160,000 lines,
# which took ten minutes to compile at -O1, so the model is compiled at -O0.
$(INJECT_BENCH): $(INJECT_DIR)/files.f $(INJECT_RTL) $(INJECT_SOURCES) $(INJECT_HEADERS)
	mkdir -p $(INJECT_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" --Mdir $(@D) --top-module bpe_inject_tb -o bench \
	  -f $(INJECT_DIR)/files.f > $(INJECT_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(INJECT_DIR)/verilator/build.log; exit 1; }

inject-verilator: $(INJECT_BENCH) $(INJECT_CASES)/inject.hex
	$(INJECT_BENCH) +verilator+seed+1 $(INJECT_PLUSARGS) $(INJECT_PERIOD) > $(INJECT_DIR)/verilator/run.log 2>&1 \
	  || { tail -20 $(INJECT_DIR)/verilator/run.log; exit 1; }
	@grep -E '^(FAIL|RESULT)' $(INJECT_DIR)/verilator/run.log | head -20
	@if $(call inject_passed,$(INJECT_DIR)/verilator/run.log); then echo "inject (Verilator): PASS"; \
	  else echo "inject (Verilator): FAIL, see $(INJECT_DIR)/verilator/run.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The expectation of inject_bad leaves out the forced eight-port mask, and
# inject_off keeps the top from forcing. Each must fail on the counters of
# the slot that holds the take, in both simulators.
INJECT_BAD_LINE  := counters after plan 1: expected .* MASK_REJECT 0, read .* MASK_REJECT 1
INJECT_OFF_LINE  := counters after plan 1: expected .* MASK_REJECT 1, read .* MASK_REJECT 0

test-inject: $(INJECT_DIR)/files.f $(INJECT_BENCH) $(INJECT_CASES)/inject_bad.hex
	@test -n "$(INJECT_SIM)" || { echo "test-inject: FAIL (INJECT_SIM is unset)"; exit 1; }
	! $(INJECT_SIM) $(INJECT_DIR)/sim_bad $(INJECT_DIR)/files.f $(INJECT_PLUSARGS) +inject_case=inject_bad \
	  $(INJECT_PERIOD) > /dev/null
	grep -q '$(INJECT_BAD_LINE)' $(INJECT_DIR)/sim_bad/sim.log
	! $(INJECT_SIM) $(INJECT_DIR)/sim_off $(INJECT_DIR)/files.f $(INJECT_PLUSARGS) +inject_off $(INJECT_PERIOD) > /dev/null
	grep -q '$(INJECT_OFF_LINE)' $(INJECT_DIR)/sim_off/sim.log

	$(INJECT_BENCH) +verilator+seed+1 $(INJECT_PLUSARGS) +inject_case=inject_bad $(INJECT_PERIOD) \
	  > $(INJECT_DIR)/verilator/bad_case.log 2>&1
	! ( $(call inject_passed,$(INJECT_DIR)/verilator/bad_case.log) )
	grep -q '$(INJECT_BAD_LINE)' $(INJECT_DIR)/verilator/bad_case.log
	$(INJECT_BENCH) +verilator+seed+1 $(INJECT_PLUSARGS) +inject_off $(INJECT_PERIOD) \
	  > $(INJECT_DIR)/verilator/no_force.log 2>&1
	! ( $(call inject_passed,$(INJECT_DIR)/verilator/no_force.log) )
	grep -q '$(INJECT_OFF_LINE)' $(INJECT_DIR)/verilator/no_force.log
	@echo "test-inject: PASS (each bad input failed in both simulators)"
