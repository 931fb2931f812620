# ============================================================================
# views.mk : hand-off views, model check and abutted pair
# ============================================================================

BLOCK           ?= sorrel_bpe
TOP             ?= $(BLOCK)
BLOCK_BUILD     ?= build
LAYOUT_DIR      ?= $(BLOCK_BUILD)/layout
VIEW_LAYOUT_DIR ?= $(LAYOUT_DIR)
VIEWS_DIR       ?= $(BLOCK_BUILD)/views
PAIR_DIR        ?= $(BLOCK_BUILD)/pair
PYTHON          ?= python3

# The views carry the top module's name as macro and cell name, which the
# speed grade shares with sorrel_bpe. Its views stay in its own folder.
VIEW_CORNERS := ss tt ff
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_LEF     := $(VIEWS_DIR)/$(TOP).lef
VIEW_ODB     := $(VIEW_LAYOUT_DIR)/5_final.odb
VIEW_NETLIST := $(VIEW_LAYOUT_DIR)/final.v
VIEW_SPEF    := $(VIEW_LAYOUT_DIR)/final.spef

VIEW_SCRIPTS  := flow/views.tcl flow/corners.tcl constraints/views.sdc constraints/func.sdc constraints/period.tcl
CHECK_SCRIPTS := scripts/block_ports.py scripts/parasitics.tcl flow/corners.tcl constraints/period.tcl

# Extra arguments, such as a model to check in place of a built one:
# MODEL_CHECK_ARGS="--lib ss=tests/cases/model_slow.lib"
MODEL_CHECK_ARGS ?=
PAIR_CHECK_ARGS  ?=

.PHONY: views check-models check-pair

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each corner's model is written in a session of its own.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_ODB) $(VIEW_SPEF) $(VIEW_SCRIPTS)
	@test -n "$(PNR)" || { echo "views: FAIL (PNR is unset)"; exit 1; }
	@mkdir -p $(@D)
	VIEW=$* VIEW_BLOCK=$(TOP) VIEW_LAYOUT_DIR=$(VIEW_LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

$(VIEW_LEF): $(VIEW_ODB) flow/views.tcl flow/corners.tcl
	@test -n "$(PNR)" || { echo "views: FAIL (PNR is unset)"; exit 1; }
	@mkdir -p $(@D)
	VIEW=lef VIEW_BLOCK=$(TOP) VIEW_LAYOUT_DIR=$(VIEW_LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR) flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }

views: $(VIEW_LEF) $(VIEW_LIBS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-models: $(VIEW_LIBS) $(VIEW_NETLIST) $(VIEW_SPEF) $(CHECK_SCRIPTS) scripts/check_models.py scripts/check_models.tcl
	@test -n "$(PNR)" || { echo "model check: FAIL (PNR is unset)"; exit 1; }
	$(PYTHON) scripts/check_models.py --timer "$(PNR)" --block $(TOP) --netlist $(VIEW_NETLIST) \
	  --spef $(VIEW_SPEF) --views $(VIEWS_DIR) --work $(VIEWS_DIR)/check $(MODEL_CHECK_ARGS)

check-pair: $(VIEW_LIBS) $(VIEW_NETLIST) $(VIEW_SPEF) $(CHECK_SCRIPTS) scripts/check_pair.py scripts/check_pair.tcl
	@test -n "$(PNR)" || { echo "abutted pair: FAIL (PNR is unset)"; exit 1; }
	$(PYTHON) scripts/check_pair.py --timer "$(PNR)" --block $(TOP) --netlist $(VIEW_NETLIST) \
	  --spef $(VIEW_SPEF) --views $(VIEWS_DIR) --work $(PAIR_DIR) $(PAIR_CHECK_ARGS)
