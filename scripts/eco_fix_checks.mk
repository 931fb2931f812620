# ============================================================================
# eco_fix_checks.mk : own checks and hand-off on functional ECO layouts
# ============================================================================

# FIX, FIX_DIR, FIX_SRC, FIX_DESIGN, FIX_LAYOUT, FIX_PATCH, FIX_CONFIG and
# FIX_SIGNOFF come from eco_fix.mk. FIX_RUN is the whole sign-off run of the
# ECO layout (make fix-signoff), whose netlist, parasitics and power the
# SRAM hold and power checks read.
FIX_CHECKS_DIR  := $(FIX_DIR)/checks
FIX_HOLD_RUN    ?= $(FIX_SIGNOFF)
FIX_POWER_RUN   ?= $(FIX_SIGNOFF)
FIX_VIEW_LAYOUT := $(FIX_DIR)/view_layout
FIX_HANDOFF_DIR ?= $(BLOCK_BUILD)/handoff
FIX_CHAINS      := $(FIX_DIR)/handoff_work/scan_chains.txt

# Base layouts of release 1.6
ifeq ($(BLOCK),sorrel_bpe)
FIX_BASE_NAME ?= r24
else
FIX_BASE_NAME ?= b4_6
endif

# Release 1.6 hands off the ECO layouts.
HANDOFF_TARGET := fix-handoff

.PHONY: fix-checks test-fix-spares test-fix-four-state fix-view-layout fix-views fix-models fix-pair \
        fix-handoff-sdc test-fix-views fix-scan-chains fix-handoff fix-drc-seeds

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

FIX_CHECK_VARS = LAYOUT_DIR=$(FIX_LAYOUT) CHECKS_DIR=$(FIX_CHECKS_DIR) DESIGN_JSON=$(FIX_DESIGN) \
                 TIMING_DIR=$(FIX_CHECKS_DIR)/timing SPARE_PATCH=$(FIX_PATCH) \
                 SRAM_HOLD_RUN=$(FIX_HOLD_RUN) POWER_RUN=$(FIX_POWER_RUN) POWER_NAME=$(FIX) \
                 POWER_CONFIG=$(FIX_CONFIG) RELEASE_OUT=$(FIX_CHECKS_DIR)/release/inputs.txt

# FIX_CHECK_TARGETS can name a part of the checks, such as check-scan test-scan.
FIX_CHECK_TARGETS ?= checks test-fix-spares test-fix-four-state

fix-checks: $(FIX_DESIGN)
	@test -f $(FIX_LAYOUT)/6_eco.odb || { echo "fix checks: FAIL (no ECO layout in $(FIX_LAYOUT))"; exit 1; }
	$(MAKE) --no-print-directory $(FIX_CHECK_TARGETS) $(FIX_CHECK_VARS)

# The patch without the connections of its last spare must fail on that
# spare, which is then in use without being named.
test-fix-spares:
	@mkdir -p $(FIX_CHECKS_DIR)
	spare=$$(sed -n 's|^connect  *\([^/ ]*\)/.*|\1|p' $(FIX_PATCH) | tail -1) && test -n "$$spare" && \
	SPARE="$$spare" awk '!($$1 == "connect" && index($$2, ENVIRON["SPARE"] "/") == 1)' $(FIX_PATCH) \
	  > $(FIX_CHECKS_DIR)/spare_unnamed.patch && \
	! cmp -s $(FIX_PATCH) $(FIX_CHECKS_DIR)/spare_unnamed.patch && \
	! $(PYTHON) scripts/spare_check.py --design $(FIX_DESIGN) --no-leakage --def $(FIX_LAYOUT)/final.def \
	  --netlist $(FIX_LAYOUT)/final.v --patch $(FIX_CHECKS_DIR)/spare_unnamed.patch \
	  > $(FIX_CHECKS_DIR)/spare_unnamed.txt 2>&1 && \
	grep -q "^FAIL spare $$spare is in use, but the patch connects none of its pins" \
	  $(FIX_CHECKS_DIR)/spare_unnamed.txt

# The ECO's new register left without its reset must leave the read of
# BEAM_GROUP unknown in the four-state run.
FIX_UNRESET_FILE     ?= rtl/bpe_ahb.sv
FIX_UNRESET_REGISTER ?= beam_group_high
FIX_UNRESET_DIR      := $(FIX_CHECKS_DIR)/four_state_unreset_register

test-fix-four-state: $(FIX_DESIGN)
	@test -n "$(FOUR_STATE_SIM)" || { echo "four state: FAIL (FOUR_STATE_SIM is unset)"; exit 1; }
	@mkdir -p $(FIX_UNRESET_DIR)
	sed 's/\($(FIX_UNRESET_REGISTER) *<= *\)1.b0;/\1$(FIX_UNRESET_REGISTER);/' $(FIX_SRC)/$(FIX_UNRESET_FILE) \
	  > $(FIX_UNRESET_DIR)/$(notdir $(FIX_UNRESET_FILE))
	! cmp -s $(FIX_SRC)/$(FIX_UNRESET_FILE) $(FIX_UNRESET_DIR)/$(notdir $(FIX_UNRESET_FILE))
	sed 's|"$(FIX_SRC)/$(FIX_UNRESET_FILE)"|"$(FIX_UNRESET_DIR)/$(notdir $(FIX_UNRESET_FILE))"|' $(FIX_DESIGN) \
	  > $(FIX_UNRESET_DIR)/design.json
	grep -q '"$(FIX_UNRESET_DIR)/$(notdir $(FIX_UNRESET_FILE))"' $(FIX_UNRESET_DIR)/design.json
	! DESIGN_JSON=$(FIX_UNRESET_DIR)/design.json $(FOUR_STATE_SIM) rtl $(FIX_UNRESET_DIR)/run \
	  > $(FIX_UNRESET_DIR)/run.txt 2>&1
	grep -q "ahb_rdata is unknown in the read of BEAM_GROUP" $(FIX_UNRESET_DIR)/run/sim.log

# ----------------------------------------------------------------------------
# Views and hand-off checks
# ----------------------------------------------------------------------------

# The view, constraint and hand-off scripts open 5_final.odb in the layout
# folder that they are given, so the ECO database is linked under that name
# beside the ECO's other files.
fix-view-layout:
	@test -f $(FIX_LAYOUT)/6_eco.odb || { echo "fix views: FAIL (no ECO layout in $(FIX_LAYOUT))"; exit 1; }
	@mkdir -p $(FIX_VIEW_LAYOUT)
	ln -sfn $(abspath $(FIX_LAYOUT))/6_eco.odb $(FIX_VIEW_LAYOUT)/5_final.odb
	for file in final.def final.gds final.v final.spef; do \
	  ln -sfn $(abspath $(FIX_LAYOUT))/$$file $(FIX_VIEW_LAYOUT)/$$file || exit 1; \
	done

FIX_VIEW_VARS = VIEW_LAYOUT_DIR=$(FIX_VIEW_LAYOUT) VIEWS_DIR=$(FIX_DIR)/views PAIR_DIR=$(FIX_DIR)/pair \
                HANDOFF_WORK_DIR=$(FIX_DIR)/handoff_work

fix-views: fix-view-layout
	$(MAKE) --no-print-directory views $(FIX_VIEW_VARS)

fix-models: fix-view-layout
	$(MAKE) --no-print-directory check-models $(FIX_VIEW_VARS)

fix-pair: fix-view-layout
	$(MAKE) --no-print-directory check-pair $(FIX_VIEW_VARS)

fix-handoff-sdc: fix-view-layout
	$(MAKE) --no-print-directory check-handoff-sdc $(FIX_VIEW_VARS)

# Hand-off SDC with its planted faults, and the abstract with an east input
test-fix-views: fix-view-layout
	$(MAKE) --no-print-directory test-check-handoff-sdc test-check-pair-edges $(FIX_VIEW_VARS)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Flops of every chain, traced from the ECO netlist, for the MANIFEST
fix-scan-chains: $(FIX_DESIGN)
	@test -f $(FIX_LAYOUT)/final.v || { echo "scan chains: FAIL (no ECO netlist in $(FIX_LAYOUT))"; exit 1; }
	@mkdir -p $(dir $(FIX_CHAINS))
	$(PYTHON) scripts/scan_shift.py --lengths --netlist $(FIX_LAYOUT)/final.v --top $(BLOCK) --design $(FIX_DESIGN) \
	  --work $(dir $(FIX_CHAINS))scan > $(FIX_CHAINS).new
	@mv $(FIX_CHAINS).new $(FIX_CHAINS)
	@cat $(FIX_CHAINS)

# The MANIFEST names the ECO, its spare patch and base layout, with their
# checksums from the ECO layout's stamp, and gives every chain's flops.
FIX_MANIFEST_ARGS = --eco $(FIX) --eco-patch $(FIX_PATCH) --base-name $(FIX_BASE_NAME) --chains $(FIX_CHAINS)

fix-handoff: fix-view-layout fix-scan-chains
	$(MAKE) --no-print-directory handoff-block $(FIX_VIEW_VARS) HANDOFF_DIR=$(FIX_HANDOFF_DIR) \
	  HANDOFF_LAYOUT=$(FIX_LAYOUT) MANIFEST_ARGS="$(FIX_MANIFEST_ARGS)"

# ----------------------------------------------------------------------------
# DRC on further seeds
# ----------------------------------------------------------------------------

# Each seed draws other windows of the ECO layout for the kit's deck. A run
# empties its own folder, so the seeds stay outside that of the whole run.
FIX_DRC_SEEDS ?= 19 20 21 22

fix-drc-seeds: $(addprefix fix-drc-seed-,$(FIX_DRC_SEEDS))

fix-drc-seed-%:
	@mkdir -p $(FIX_DIR)
	signoff run $(FIX_CONFIG) -D fix=$(FIX_DIR) -D src=$(FIX_SRC) --only drc --seed $* -j 2 \
	  --out $(FIX_DIR)/signoff_drc_seed$* > $(FIX_DIR)/signoff_drc_seed$*.log 2>&1; \
	  status=$$?; tail -3 $(FIX_DIR)/signoff_drc_seed$*.log; exit $$status
