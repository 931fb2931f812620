# ============================================================================
# eco.mk : metal-only patches on the routed block
# ============================================================================

# BLOCK, BLOCK_BUILD, LAYOUT_DIR, FLOW_VARIANT and PNR come from the top
# Makefile and the tools include. A patch is applied to a copy of the
# block's routed database and writes a layout folder of its own.
PATCH         ?= eco/rehearsal_$(BLOCK).patch
ECO_NAME      := $(basename $(notdir $(PATCH)))
ECO_DIR       ?= $(BLOCK_BUILD)/eco/$(ECO_NAME)
ECO_BASE      ?= $(LAYOUT_DIR)/5_final.odb
ECO_BASE_DIR  := $(patsubst %/,%,$(dir $(ECO_BASE)))
ECO_CONFIG    := signoff/$(BLOCK)_eco.toml
ECO_SIGNOFF   := $(BLOCK_BUILD)/eco/signoff_$(ECO_NAME)
ECO_CHECK_DIR := $(ECO_DIR)/check
ECO_UNIT      ?= u_ahb

# Spare cells by name, as the settings' spare_prefix gives it
ECO_SPARES    ?= spare_*

# Checks of a metal-only change; empty runs the whole sign-off
ECO_CHECKS    ?= frozen,equiv,parasitics,slack,electrical,routing,lvs,drc

ECO_INPUTS    := flow/settings.tcl constraints/func.sdc constraints/period.tcl $(DESIGN_JSON) $(PNR_HOOKS) $(FLOW_VARIANT) \
                 flow/eco_patch.tcl flow/merge_gds.py

ECO_STAGE      = ECO_PATCH=$(1) ECO_BASE=$(2) ECO_DIR=$(3) ECO_CHECK_ONLY=$(4) $(PNR) flow/eco_patch.tcl

.PHONY: eco-patch eco-check test-eco-patch eco-picture eco-signoff eco-rehearsal-patch

# ----------------------------------------------------------------------------
# Patch stage
# ----------------------------------------------------------------------------

$(ECO_DIR)/6_eco.sha256: $(ECO_INPUTS) $(PATCH) $(ECO_BASE) FORCE
	$(stamp)

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/6_eco.sha256
	$(call ECO_STAGE,$(PATCH),$(ECO_BASE),$(ECO_DIR),0) > $(ECO_DIR)/eco_patch.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/eco_patch.log; exit 1; }
	grep -E "^(before|after) +worst|^spares|^rerouted" $(ECO_DIR)/eco_patch.rpt

$(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/6_eco.odb

eco-patch: $(ECO_DIR)/final.gds

# The patch against the base database only, with no edit
eco-check: $(ECO_BASE)
	@mkdir -p $(ECO_CHECK_DIR)
	$(call ECO_STAGE,$(PATCH),$(ECO_BASE),$(ECO_CHECK_DIR),1) > $(ECO_CHECK_DIR)/check.log 2>&1 \
	  || { tail -20 $(ECO_CHECK_DIR)/check.log; exit 1; }
	grep "is valid" $(ECO_CHECK_DIR)/check.log

# The patch applied again to its own result must find its spares in use,
# and a patch with unknown names must fail on each of them.
test-eco-patch: $(ECO_DIR)/6_eco.odb
	@mkdir -p $(ECO_CHECK_DIR)
	! $(call ECO_STAGE,$(PATCH),$(ECO_DIR)/6_eco.odb,$(ECO_CHECK_DIR),1) > $(ECO_CHECK_DIR)/reused.log 2>&1
	grep -q "is in use" $(ECO_CHECK_DIR)/reused.log
	grep -q "exists already" $(ECO_CHECK_DIR)/reused.log
	grep -q "nothing changed" $(ECO_CHECK_DIR)/reused.log
	{ sed -e 's|_inv1/|_inv7/|' -e '/^move/s|_b$$|_c|' $(PATCH); \
	  sed -n 's|^move  *\([^ ]*\) .*|connect  \1  eco_unknown_net|p' $(PATCH); \
	  echo "swap  spare_000_buf"; } > $(ECO_CHECK_DIR)/unknown.patch
	! $(call ECO_STAGE,$(ECO_CHECK_DIR)/unknown.patch,$(ECO_BASE),$(ECO_CHECK_DIR),1) > $(ECO_CHECK_DIR)/unknown.log 2>&1
	grep -q "_inv7 does not exist" $(ECO_CHECK_DIR)/unknown.log
	grep -q "_c neither exists nor is declared" $(ECO_CHECK_DIR)/unknown.log
	grep -q "is not a spare" $(ECO_CHECK_DIR)/unknown.log
	grep -q "unknown statement swap" $(ECO_CHECK_DIR)/unknown.log
	grep -q "nothing changed" $(ECO_CHECK_DIR)/unknown.log

# ----------------------------------------------------------------------------
# Rehearsal patch
# ----------------------------------------------------------------------------

# An inverter pair of the nearest free island in front of the register input
# of the unit with the most hold slack, among those with setup slack to
# spare. The patch is committed, so this runs only on a new base layout, or
# where a level has none yet (the speed grade before its first layout).
ECO_CHOOSE = $(PYTHON) scripts/eco_patch.py choose --timer "$(PNR)" --base $(ECO_BASE) \
               --spef $(ECO_BASE_DIR)/final.spef --unit $(ECO_UNIT) --out eco/rehearsal_$(BLOCK).patch \
               --work $(BLOCK_BUILD)/eco/choose

eco-rehearsal-patch: $(ECO_BASE)
	$(ECO_CHOOSE)

eco/rehearsal_$(BLOCK).patch: | $(ECO_BASE)
	$(ECO_CHOOSE)

# ----------------------------------------------------------------------------
# Picture and sign-off
# ----------------------------------------------------------------------------

# The islands are highlighted, the spares that the patch uses in colours of
# their own.
$(ECO_DIR)/6_eco.png: $(ECO_DIR)/6_eco.odb flow/picture.tcl
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  PICTURE_GROUPS="$(ECO_SPARES) $$($(PYTHON) scripts/eco_patch.py spares $(PATCH))" \
	  openroad -gui -no_splash -exit flow/picture.tcl > $(ECO_DIR)/6_eco.picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/6_eco.picture.log; exit 1; }

eco-picture: $(ECO_DIR)/6_eco.png

eco-signoff: $(ECO_DIR)/final.gds $(ECO_BASE_DIR)/final.def
	signoff run $(ECO_CONFIG) -D base=$(ECO_BASE_DIR) -D eco=$(ECO_DIR) \
	  $(if $(ECO_CHECKS),--only $(ECO_CHECKS)) -j 4 --out $(ECO_SIGNOFF)
