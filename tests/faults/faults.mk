# ============================================================================
# faults.mk : DMRS flag, short symbol and status copy tests
# ============================================================================

FAULTS_DIR     ?= $(BLOCK_BUILD)/faults
FAULTS_SIM     ?= sh tools/faults.sh
FAULTS_RTL     ?= $(RTL_FILES)
FAULTS_BENCH   := tests/faults/faults_tb.sv
FAULTS_TESTS   := first_flag short_after_slot fabric_reset_status
FAULTS_PATCH   := tests/cases/faults_reverted.patch

# Clock period and design defines from the design description
faults_json     = python3 -c "import json; design = json.load(open('$(DESIGN_JSON)')); \
                    period = {clock['port']: clock['period_ns'] for clock in design['clocks']}; $(1)"
FAULTS_PERIOD  := $(shell $(call faults_json,print(period['clk'])))
FAULTS_DEFINES := $(shell $(call faults_json,print(' '.join('+define+' + name for name in design.get('defines', [])))))

.PHONY: faults test-faults

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The kit's SRAM model ORs each write into the old word, and the tests write
# the same words more than once, so the runs use a copy with plain writes.
$(FAULTS_DIR)/models/models.f: scripts/cell_models.py tests/scan/icg_model.v
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/cell_models.py $(@D)/cells > $(@D)/cells.txt
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $(PLATFORM_DIR)/verilog/fakeram_256x128.v > $(@D)/fakeram_256x128.v
	grep -q 'mem\[addr_in\] <= (wd_in);' $(@D)/fakeram_256x128.v \
	  || { echo "FAULTS FAIL: no write found in the SRAM model"; exit 1; }
	{ cat $(@D)/cells.txt; echo tests/scan/icg_model.v; echo $(@D)/fakeram_256x128.v; } > $@

# File list of the models, the design defines, an RTL copy and the bench
define faults_files
	@test -n "$(FAULTS_PERIOD)" || { echo "FAULTS FAIL: no clk period in $(DESIGN_JSON)"; exit 1; }
	{ cat $<; echo +define+BPE_DUT=$(TOP); for define in $(FAULTS_DEFINES); do echo $$define; done; \
	  for file in $(1) $(FAULTS_BENCH); do echo $$file; done; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FAULTS_DIR)/files.f: $(FAULTS_DIR)/models/models.f $(DESIGN_JSON) FORCE
	$(call faults_files,$(FAULTS_RTL))

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

faults: $(FAULTS_DIR)/files.f
	status=0; \
	for test in $(FAULTS_TESTS); do \
	  $(FAULTS_SIM) $(FAULTS_DIR)/$$test $(FAULTS_DIR)/files.f +test=$$test +period_ns=$(FAULTS_PERIOD) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A copy of the RTL with the three faults put back. Each test must fail on
# its own fault: list words of slot 5 that differ from the reference, and a
# status read that is not zero before the first snapshot after a fabric reset.
FAULTS_REVERTED    := $(FAULTS_DIR)/reverted
FAULTS_FLAG_LINE   := ^FAIL first_flag: later flags 0: slot 5 port [0-7] list expected
FAULTS_SHORT_LINE  := ^FAIL short_after_slot: short symbol at L+1, 1 sample: slot 5 port [0-7] list expected
FAULTS_STATUS_LINE := ^FAIL fabric_reset_status: toggle 1, .* before the next snapshot, expected 0x00000000

$(FAULTS_REVERTED)/files.f: $(FAULTS_DIR)/models/models.f $(DESIGN_JSON) $(FAULTS_PATCH) $(RTL_FILES) FORCE
	rm -rf $(FAULTS_REVERTED)/rtl
	mkdir -p $(FAULTS_REVERTED)
	cp -r rtl $(FAULTS_REVERTED)/rtl
	patch -s -p1 -d $(FAULTS_REVERTED) < $(FAULTS_PATCH) \
	  || { echo "FAULTS FAIL: $(FAULTS_PATCH) does not apply to rtl/"; exit 1; }
	$(call faults_files,$(addprefix $(FAULTS_REVERTED)/,$(RTL_FILES)))

test-faults: $(FAULTS_REVERTED)/files.f
	! $(FAULTS_SIM) $(FAULTS_REVERTED)/first_flag $< +test=first_flag +period_ns=$(FAULTS_PERIOD)
	grep -q '$(FAULTS_FLAG_LINE)' $(FAULTS_REVERTED)/first_flag/sim.log
	! $(FAULTS_SIM) $(FAULTS_REVERTED)/short_after_slot $< +test=short_after_slot +period_ns=$(FAULTS_PERIOD)
	grep -q '$(FAULTS_SHORT_LINE)' $(FAULTS_REVERTED)/short_after_slot/sim.log
	! $(FAULTS_SIM) $(FAULTS_REVERTED)/fabric_reset_status $< +test=fabric_reset_status +period_ns=$(FAULTS_PERIOD)
	grep -q '$(FAULTS_STATUS_LINE)' $(FAULTS_REVERTED)/fabric_reset_status/sim.log
	@echo "test-faults: PASS (each test failed on the RTL with its fault put back)"
