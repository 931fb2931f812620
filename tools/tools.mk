# ============================================================================
# tools.mk : synthesis and equivalence rules for the top Makefile
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
# BLOCK, TOP, BLOCK_BUILD and DESIGN_JSON come from the top Makefile:
# sorrel_bpe builds in build/, the derivative and the speed grade in folders
# of their own. The netlist is named after the top module.
BLOCK          ?= sorrel_bpe
TOP            ?= $(BLOCK)
BLOCK_BUILD    ?= build
DESIGN_JSON    ?= design.json
SYNTH_TOP      := $(TOP)
SYNTH_DIR      := $(BLOCK_BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
SYNTH_THREADS  ?= 4
EQ_THREADS     ?= 4
EQ_WALL_S      ?= 1800
LAYOUT_NETLIST ?= $(BLOCK_BUILD)/layout/2_place.v

PNR            := laypnr -no_splash -exit
PNR_HOOKS      := tools/pnr_hooks.tcl
FOUR_STATE_SIM := sh tools/four_state.sh
INJECT_SIM     := sh tools/inject.sh

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

export FLOW_HOME SYNTH_THREADS EQ_THREADS EQ_WALL_S PNR_HOOKS SYNTH_TOP DESIGN_JSON

.PHONY: synth equivalence equivalence-layout FORCE

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stamp changes only when the content of an input changes, so a fresh
# checkout or a touched file does not start synthesis again. The bench's
# entry of the design description is no input.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); d.pop('bench'); print(json.dumps(d, sort_keys=True))"; \
	   cat $(RTL_FILES) constraints/func.sdc constraints/period.tcl tools/synth.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^registers|^area" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equivalence: $(SYNTH_NETLIST)
	sh tools/eqcheck.sh $(SYNTH_DIR)/eq $(SYNTH_NETLIST) $(SYNTH_DIR)/stages plain $(RTL_FILES)

# The placed netlist carries the scan chains: scan_en is held at 0 and the
# scan outputs are compared in neither design.
equivalence-layout: $(SYNTH_NETLIST)
	sh tools/eqcheck.sh $(SYNTH_DIR)/eq_layout $(LAYOUT_NETLIST) $(SYNTH_DIR)/stages scan $(RTL_FILES)
