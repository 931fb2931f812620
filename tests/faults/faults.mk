# ============================================================================
# faults.mk : DMRS flag, short symbol, status copy and rank tests
# ============================================================================

FAULTS_DIR     ?= $(BLOCK_BUILD)/faults
FAULTS_SIM     ?= sh tools/faults.sh
FAULTS_RTL     ?= $(RTL_FILES)
FAULTS_BENCH   := tb/bpe_tb_pkg.sv tests/faults/faults_tb.sv
FAULTS_TESTS   := first_flag short_after_slot fabric_reset_status port_seven_order
FAULTS_PATCH   := tests/cases/faults_reverted.patch
FAULTS_MUTANT  := tests/cases/rank_port7_mutant.patch

# Clock period and design defines from the design description
faults_json     = python3 -c "import json; design = json.load(open('$(DESIGN_JSON)')); \
                    period = {clock['port']: clock['period_ns'] for clock in design['clocks']}; $(1)"
FAULTS_PERIOD  := $(shell $(call faults_json,print(period['clk'])))
FAULTS_DEFINES := $(shell $(call faults_json,print(' '.join('+define+' + name for name in design.get('defines', [])))))

.PHONY: faults test-faults

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The models are those of the injection run, whose SRAM model writes plainly,
# because the tests write the same words more than once.
FAULTS_MODELS  := $(INJECT_DIR)/models/models.f

# File list of the models, the design defines, an RTL copy and the bench
define faults_files
	@test -n "$(FAULTS_PERIOD)" || { echo "FAULTS FAIL: no clk period in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(@D)
	{ cat $<; echo +incdir+tests; echo +define+BPE_DUT=$(TOP); for define in $(FAULTS_DEFINES); do echo $$define; done; \
	  for file in $(1) $(FAULTS_BENCH); do echo $$file; done; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FAULTS_DIR)/files.f: $(FAULTS_MODELS) $(DESIGN_JSON) FORCE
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

# Copy of the RTL in folder $(1) with patch $(2) applied, and its file list
define faults_patched
	rm -rf $(1)/rtl
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -s -p1 -d $(1) < $(2) \
	  || { echo "FAULTS FAIL: $(2) does not apply to rtl/"; exit 1; }
	$(call faults_files,$(addprefix $(1)/,$(RTL_FILES)))
endef

# A copy of the RTL with the three faults put back. Each test must fail on
# its own fault: list words of slot 5 that differ from the reference, and a
# status read that is not zero before the first snapshot after a fabric reset.
FAULTS_REVERTED    := $(FAULTS_DIR)/reverted
FAULTS_FLAG_LINE   := ^FAIL first_flag: later flags 0: slot 5 port [0-7] list expected
FAULTS_SHORT_LINE  := ^FAIL short_after_slot: short symbol at L+1, 1 sample: slot 5 port [0-7] list expected
FAULTS_STATUS_LINE := ^FAIL fabric_reset_status: toggle 1, .* before the next snapshot, expected 0x00000000

$(FAULTS_REVERTED)/files.f: $(FAULTS_MODELS) $(DESIGN_JSON) $(FAULTS_PATCH) $(RTL_FILES) FORCE
	$(call faults_patched,$(FAULTS_REVERTED),$(FAULTS_PATCH))

# A copy of the RTL in which the ranker's port 7 list ignores its held
# entries, as with candidate_first stuck at 1 there. Port 7's list must then
# fail on its beams in both slots.
FAULTS_RANK        := $(FAULTS_DIR)/rank_port7
FAULTS_ORDER_LINE  := ^FAIL port_seven_order: slot [56] port 7 list .*, expected beams

$(FAULTS_RANK)/files.f: $(FAULTS_MODELS) $(DESIGN_JSON) $(FAULTS_MUTANT) $(RTL_FILES) FORCE
	$(call faults_patched,$(FAULTS_RANK),$(FAULTS_MUTANT))

test-faults: $(FAULTS_REVERTED)/files.f $(FAULTS_RANK)/files.f
	! $(FAULTS_SIM) $(FAULTS_REVERTED)/first_flag $< +test=first_flag +period_ns=$(FAULTS_PERIOD)
	grep -q '$(FAULTS_FLAG_LINE)' $(FAULTS_REVERTED)/first_flag/sim.log
	! $(FAULTS_SIM) $(FAULTS_REVERTED)/short_after_slot $< +test=short_after_slot +period_ns=$(FAULTS_PERIOD)
	grep -q '$(FAULTS_SHORT_LINE)' $(FAULTS_REVERTED)/short_after_slot/sim.log
	! $(FAULTS_SIM) $(FAULTS_REVERTED)/fabric_reset_status $< +test=fabric_reset_status +period_ns=$(FAULTS_PERIOD)
	grep -q '$(FAULTS_STATUS_LINE)' $(FAULTS_REVERTED)/fabric_reset_status/sim.log
	! $(FAULTS_SIM) $(FAULTS_RANK)/port_seven_order $(FAULTS_RANK)/files.f +test=port_seven_order +period_ns=$(FAULTS_PERIOD)
	test "$$(grep -c '$(FAULTS_ORDER_LINE)' $(FAULTS_RANK)/port_seven_order/sim.log)" -eq 2
	@echo "test-faults: PASS (each test failed on its faulty copy of the RTL)"
