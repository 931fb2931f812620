# ============================================================================
# handoff.mk : views, constraints and reports handed to chip integration
# ============================================================================

BLOCK            ?= sorrel_bpe
BLOCK_BUILD      ?= build
LAYOUT_DIR       ?= $(BLOCK_BUILD)/layout
VIEW_LAYOUT_DIR  ?= $(LAYOUT_DIR)
HANDOFF_DIR      ?= $(BLOCK_BUILD)/handoff
HANDOFF_WORK_DIR ?= $(BLOCK_BUILD)/handoff_work
HANDOFF_LAYOUT   ?= $(VIEW_LAYOUT_DIR)
MANIFEST_ARGS    ?=
PYTHON           ?= python3

HANDOFF_MODES   := func shift
HANDOFF_SDC_DIR := $(HANDOFF_WORK_DIR)/sdc
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SDC_DIR)/$(BLOCK)_$(mode)_$(corner).sdc))
HANDOFF_REPORTS := $(BLOCK)_models.rpt $(BLOCK)_pair.rpt $(BLOCK)_pair_paths.rpt $(BLOCK)_sdc_check.rpt
HANDOFF_FILES   := $(BLOCK).gds $(BLOCK).lef $(BLOCK).v $(BLOCK).spef \
                   $(notdir $(VIEW_LIBS)) $(notdir $(HANDOFF_SDCS)) $(HANDOFF_REPORTS)

.PHONY: handoff check-handoff-sdc test-check-handoff-sdc test-check-pair-edges

# ----------------------------------------------------------------------------
# Constraints by mode and corner
# ----------------------------------------------------------------------------

# The port delays of constraints/ count from a register clock pin that is
# chosen on the routed block at each corner, and it differs between SS, TT
# and FF, so every mode is written once per corner.
$(HANDOFF_SDC_DIR)/$(BLOCK)_%.sdc: $(VIEW_ODB) $(VIEW_SPEF) scripts/handoff_sdc.tcl flow/corners.tcl \
                                   $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)
	@test -n "$(PNR)" || { echo "hand-off SDC: FAIL (PNR is unset)"; exit 1; }
	@mkdir -p $(@D)
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_LAYOUT_DIR=$(VIEW_LAYOUT_DIR) HANDOFF_SDC=$@ \
	  $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_SDC_DIR)/$*.log; exit 1; }

SDC_CHECK_DIR  := $(HANDOFF_WORK_DIR)/sdc_check
SDC_CHECK_JOBS ?= 3
SDC_CHECK       = $(PYTHON) scripts/check_handoff_sdc.py --timer "$(PNR)" --block $(BLOCK) --layout $(VIEW_LAYOUT_DIR) \
                    --jobs $(SDC_CHECK_JOBS)

check-handoff-sdc: $(HANDOFF_SDCS) $(VIEW_ODB) $(VIEW_SPEF) scripts/check_handoff_sdc.py scripts/check_handoff_sdc.tcl
	@test -n "$(PNR)" || { echo "hand-off SDC check: FAIL (PNR is unset)"; exit 1; }
	$(SDC_CHECK) --handoff $(HANDOFF_SDC_DIR) --work $(SDC_CHECK_DIR)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# The pair check reads the pin sides from the abstract.
check-pair: $(VIEW_LEF)

# make handoff hands off every block, or the one that BLOCK names on the
# command line, with the target that HANDOFF_TARGET names for each.
HANDOFF_TARGET ?= handoff-block

.PHONY: handoff-block

handoff:
	$(call for_blocks,$(HANDOFF_TARGET))

# Nothing is copied until every check has passed, and the MANIFEST is written
# last, so a folder without one is an unfinished hand-off.
handoff-block: $(VIEW_LAYOUT_DIR)/final.gds $(VIEW_NETLIST) $(VIEW_SPEF) views $(HANDOFF_SDCS) \
               check-handoff-sdc check-models check-pair scripts/manifest.py
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/MANIFEST
	cp $(VIEW_LAYOUT_DIR)/final.gds  $(HANDOFF_DIR)/$(BLOCK).gds
	cp $(VIEW_NETLIST)               $(HANDOFF_DIR)/$(BLOCK).v
	cp $(VIEW_SPEF)                  $(HANDOFF_DIR)/$(BLOCK).spef
	cp $(VIEW_LEF) $(VIEW_LIBS)      $(HANDOFF_DIR)/
	cp $(HANDOFF_SDCS)               $(HANDOFF_DIR)/
	cp $(VIEWS_DIR)/check/report.txt $(HANDOFF_DIR)/$(BLOCK)_models.rpt
	cp $(PAIR_DIR)/report.txt        $(HANDOFF_DIR)/$(BLOCK)_pair.rpt
	cp $(PAIR_DIR)/worst_paths.rpt   $(HANDOFF_DIR)/$(BLOCK)_pair_paths.rpt
	cp $(SDC_CHECK_DIR)/report.txt   $(HANDOFF_DIR)/$(BLOCK)_sdc_check.rpt
	$(PYTHON) scripts/manifest.py --block $(BLOCK) --layout $(HANDOFF_LAYOUT) $(MANIFEST_ARGS) \
	  $(HANDOFF_DIR) $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------

# A copy of the functional SS constraints with three faults: the sign-off
# helper sourced again, a stream output 6 ps later and a hold check removed.
# The FF constraints read at SS must fail too.
SDC_BAD_DIR := $(HANDOFF_WORK_DIR)/sdc_bad

test-check-handoff-sdc: $(HANDOFF_SDC_DIR)/$(BLOCK)_func_ss.sdc $(HANDOFF_SDC_DIR)/$(BLOCK)_func_ff.sdc
	@mkdir -p $(SDC_BAD_DIR)
	{ echo "source /opt/signoff/sdc.tcl"; \
	  sed -e '/-max .*{stream_out_iq\[5\]}\]$$/s/^set_output_delay 444\.0000 /set_output_delay 450.0000 /' $<; \
	  echo "set_false_path -hold -to [get_ports {ahb_resp}]"; } > $(SDC_BAD_DIR)/$(BLOCK)_func_ss.sdc
	! $(SDC_CHECK) --only func_ss --handoff $(SDC_BAD_DIR) --work $(SDC_BAD_DIR)/faults > $(SDC_BAD_DIR)/faults.txt
	grep -q "func ss: line 1: source is not an SDC command" $(SDC_BAD_DIR)/faults.txt
	grep -q "func ss: stream_out_iq\[5\] setup rise: .* with the hand-off SDC" $(SDC_BAD_DIR)/faults.txt
	grep -q "func ss: ahb_resp hold rise: .* untimed with the hand-off SDC" $(SDC_BAD_DIR)/faults.txt
	! $(SDC_CHECK) --only func_ss --handoff $(HANDOFF_SDC_DIR) --sdc func_ss=$(lastword $^) \
	  --work $(SDC_BAD_DIR)/corner > $(SDC_BAD_DIR)/corner.txt
	grep -q "^func    ss .* FAIL$$" $(SDC_BAD_DIR)/corner.txt

# The abstract with one east edge output turned into an input must fail the
# pair check, which times the west to east direction alone.
PAIR_BAD_DIR := $(HANDOFF_WORK_DIR)/pair_bad

test-check-pair-edges: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_NETLIST) $(VIEW_SPEF)
	@mkdir -p $(PAIR_BAD_DIR)
	sed -e '/^  PIN stream_out_iq\[0\]$$/,/^  END stream_out_iq\[0\]$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  $(VIEW_LEF) > $(PAIR_BAD_DIR)/$(BLOCK).lef
	! $(PYTHON) scripts/check_pair.py --timer "$(PNR)" --block $(BLOCK) --netlist $(VIEW_NETLIST) --spef $(VIEW_SPEF) \
	  --views $(VIEWS_DIR) --lef $(PAIR_BAD_DIR)/$(BLOCK).lef --work $(PAIR_BAD_DIR) > $(PAIR_BAD_DIR)/faults.txt
	grep -q "stream_out_iq\[0\]: input on the east edge" $(PAIR_BAD_DIR)/faults.txt
	grep -q "^east to west  *1 " $(PAIR_BAD_DIR)/faults.txt

# ----------------------------------------------------------------------------
# Commits after a release
# ----------------------------------------------------------------------------

RELEASE_COMMIT ?= 839b13b
RELEASE_REPORT ?= $(SIGNOFF_DIR)/full/report.json
RELEASE_OUT    ?= $(BLOCK_BUILD)/release/inputs.txt
RELEASE_ARGS   ?=

.PHONY: release-inputs test-release-inputs

# Files changed since the release commit, each against the synthesis inputs,
# the layout's stage stamps and the inputs that the sign-off run lists.
release-inputs:
	@mkdir -p $(dir $(RELEASE_OUT))
	$(PYTHON) scripts/release_inputs.py --release $(RELEASE_COMMIT) --stamps $(LAYOUT_DIR) \
	  --report $(RELEASE_REPORT) $(RELEASE_ARGS) > $(RELEASE_OUT) || { cat $(RELEASE_OUT); exit 1; }
	@cat $(RELEASE_OUT)

# Release 1.1 changed the RTL and the synthesis script of release 1.0.
test-release-inputs:
	@mkdir -p $(dir $(RELEASE_OUT))
	! $(PYTHON) scripts/release_inputs.py --release 8d35492 --to 839b13b > $(RELEASE_OUT).bad
	grep -q "rtl/bpe_slot_end.sv  *input of synthesis" $(RELEASE_OUT).bad
	grep -q "tools/synth.tcl  *input of synthesis" $(RELEASE_OUT).bad
	grep -q "flow/place.tcl  *input of layout" $(RELEASE_OUT).bad
	grep -q "release inputs: FAIL" $(RELEASE_OUT).bad
	! $(PYTHON) scripts/release_inputs.py --release 8d35492 --to 839b13b --bench-release > $(RELEASE_OUT).bench
	grep -q "rtl/bpe_slot_end.sv  *input of synthesis" $(RELEASE_OUT).bench
	grep -q "release inputs: FAIL" $(RELEASE_OUT).bench
	! $(PYTHON) scripts/release_inputs.py --release 0c68f07 --to 99cd5e4 --bench-release \
	  --derivative design_b4.json > $(RELEASE_OUT).derivative
	grep -q "rtl/sorrel_bpe_b4.sv  *input of a derivative alone" $(RELEASE_OUT).derivative
	grep -q "tests/cases_b4/row.hex  *input of a derivative alone" $(RELEASE_OUT).derivative
	grep -q "flow/cts.tcl  *input of layout" $(RELEASE_OUT).derivative
	grep -q "release inputs: FAIL (7 changed files" $(RELEASE_OUT).derivative
