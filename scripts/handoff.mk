# ============================================================================
# handoff.mk : views, constraints and reports handed to chip integration
# ============================================================================

BLOCK            ?= sorrel_bpe
TOP              ?= $(BLOCK)
BLOCK_BUILD      ?= build
DESIGN_JSON      ?= design.json
LAYOUT_DIR       ?= $(BLOCK_BUILD)/layout
VIEW_LAYOUT_DIR  ?= $(LAYOUT_DIR)
HANDOFF_DIR      ?= $(BLOCK_BUILD)/handoff
HANDOFF_WORK_DIR ?= $(BLOCK_BUILD)/handoff_work
HANDOFF_LAYOUT   ?= $(VIEW_LAYOUT_DIR)
MANIFEST_ARGS    ?=
PYTHON           ?= python3

# ----------------------------------------------------------------------------
# Levels that share a macro name
# ----------------------------------------------------------------------------

# The speed grade drops into the place of sorrel_bpe and hands off views of
# the same macro name, so its abstract is held to the hand-off LEF of
# sorrel_bpe, and both MANIFESTs name the other level.
ifeq ($(BLOCK),sorrel_bpe_1g25)
DROPIN_REFERENCE ?= build/handoff/sorrel_bpe.lef
SHARED_MACRO     := sorrel_bpe
else ifeq ($(BLOCK),sorrel_bpe)
SHARED_MACRO     := sorrel_bpe_1g25
endif
DROPIN_REFERENCE ?=
DROPIN_CANDIDATE ?= $(VIEW_LEF)
DROPIN_DIR       ?= $(HANDOFF_WORK_DIR)/dropin

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The clk period of the level in ps and its stream budget, half the period
# in whole ps, from the design description
CLK_PERIOD_PS = $(or $(shell $(PYTHON) scripts/block_design.py clk_period_ps --design $(DESIGN_JSON)),\
                  $(error no clk period in $(DESIGN_JSON)))
STREAM_BUDGET = $(or $(shell $(PYTHON) scripts/block_design.py clk_half_ps --design $(DESIGN_JSON)),\
                  $(error no clk period in $(DESIGN_JSON)))

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# The files take the level's name, the views inside them the top module's.
HANDOFF_MODES   := func shift
HANDOFF_SDC_DIR := $(HANDOFF_WORK_DIR)/sdc
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SDC_DIR)/$(BLOCK)_$(mode)_$(corner).sdc))
HANDOFF_REPORTS := $(BLOCK)_models.rpt $(BLOCK)_pair.rpt $(BLOCK)_pair_paths.rpt $(BLOCK)_sdc_check.rpt \
                   $(if $(DROPIN_REFERENCE),$(BLOCK)_lef_dropin.rpt)
HANDOFF_FILES   := $(BLOCK).gds $(BLOCK).lef $(BLOCK).v $(BLOCK).spef \
                   $(foreach corner,$(VIEW_CORNERS),$(BLOCK)_$(corner).lib) $(notdir $(HANDOFF_SDCS)) $(HANDOFF_REPORTS)

.PHONY: handoff check-handoff-sdc test-check-handoff-sdc test-check-pair-edges check-lef-dropin test-check-lef-dropin

# ----------------------------------------------------------------------------
# Constraints by mode and corner
# ----------------------------------------------------------------------------

# The port delays of constraints/ count from a register clock pin that is
# chosen on the routed block at each corner, and it differs between SS, TT
# and FF, so every mode is written once per corner.
$(HANDOFF_SDC_DIR)/$(BLOCK)_%.sdc: $(VIEW_ODB) $(VIEW_SPEF) scripts/handoff_sdc.tcl flow/corners.tcl \
                                   $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) constraints/period.tcl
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
               check-handoff-sdc check-models check-pair $(if $(DROPIN_REFERENCE),check-lef-dropin test-check-lef-dropin) \
               scripts/manifest.py
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/MANIFEST
	cp $(VIEW_LAYOUT_DIR)/final.gds  $(HANDOFF_DIR)/$(BLOCK).gds
	cp $(VIEW_NETLIST)               $(HANDOFF_DIR)/$(BLOCK).v
	cp $(VIEW_SPEF)                  $(HANDOFF_DIR)/$(BLOCK).spef
	cp $(VIEW_LEF)                   $(HANDOFF_DIR)/$(BLOCK).lef
	for corner in $(VIEW_CORNERS); do cp $(VIEWS_DIR)/$(TOP)_$$corner.lib $(HANDOFF_DIR)/$(BLOCK)_$$corner.lib || exit 1; done
	cp $(HANDOFF_SDCS)               $(HANDOFF_DIR)/
	cp $(VIEWS_DIR)/check/report.txt $(HANDOFF_DIR)/$(BLOCK)_models.rpt
	cp $(PAIR_DIR)/report.txt        $(HANDOFF_DIR)/$(BLOCK)_pair.rpt
	cp $(PAIR_DIR)/worst_paths.rpt   $(HANDOFF_DIR)/$(BLOCK)_pair_paths.rpt
	cp $(SDC_CHECK_DIR)/report.txt   $(HANDOFF_DIR)/$(BLOCK)_sdc_check.rpt
	$(if $(DROPIN_REFERENCE),cp $(DROPIN_DIR)/report.txt $(HANDOFF_DIR)/$(BLOCK)_lef_dropin.rpt)
	$(PYTHON) scripts/manifest.py --block $(BLOCK) --macro $(TOP) --clk-period $(CLK_PERIOD_PS) \
	  $(addprefix --shared-with ,$(SHARED_MACRO)) --layout $(HANDOFF_LAYOUT) $(MANIFEST_ARGS) \
	  $(HANDOFF_DIR) $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Drop-in abstract
# ----------------------------------------------------------------------------

# Macro name, size, and every pin with its direction, use, layers and shapes,
# supply pins included. DROPIN_REFERENCE and DROPIN_CANDIDATE may name two
# DEF files instead, to hold a layout's pins and outline to an older one's.
check-lef-dropin: scripts/check_lef_dropin.py | $(if $(DROPIN_REFERENCE),$(DROPIN_CANDIDATE))
	@test -n "$(DROPIN_REFERENCE)" || { echo "drop-in: FAIL ($(BLOCK) drops into no other level's place, DROPIN_REFERENCE is unset)"; exit 1; }
	$(PYTHON) scripts/check_lef_dropin.py $(DROPIN_REFERENCE) $(DROPIN_CANDIDATE) --report $(DROPIN_DIR)/report.txt

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------

# A copy of the functional SS constraints with three faults: the sign-off
# helper sourced again, a stream output 6 ps later and a hold check removed.
# The FF constraints read at SS must fail too.
SDC_BAD_DIR := $(HANDOFF_WORK_DIR)/sdc_bad
STREAM_LATE  = $(shell echo $$(( $(STREAM_BUDGET) + 6 )))

test-check-handoff-sdc: $(HANDOFF_SDC_DIR)/$(BLOCK)_func_ss.sdc $(HANDOFF_SDC_DIR)/$(BLOCK)_func_ff.sdc
	@mkdir -p $(SDC_BAD_DIR)
	{ echo "source /opt/signoff/sdc.tcl"; \
	  sed -e '/-max .*{stream_out_iq\[5\]}\]$$/s/^set_output_delay $(STREAM_BUDGET)\.0000 /set_output_delay $(STREAM_LATE).0000 /' $<; \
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
	! $(PYTHON) scripts/check_pair.py --timer "$(PNR)" --block $(TOP) --netlist $(VIEW_NETLIST) --spef $(VIEW_SPEF) \
	  --views $(VIEWS_DIR) --lef $(PAIR_BAD_DIR)/$(BLOCK).lef --work $(PAIR_BAD_DIR) > $(PAIR_BAD_DIR)/faults.txt
	grep -q "stream_out_iq\[0\]: input on the east edge" $(PAIR_BAD_DIR)/faults.txt
	grep -q "^east to west  *1 " $(PAIR_BAD_DIR)/faults.txt

# A copy of the abstract with one east pin moved north by one routing track
# of its layer, from the technology LEF, must fail the drop-in check on that
# pin. The side pins are on horizontal layers (M4 and M6).
DROPIN_BAD_DIR := $(HANDOFF_WORK_DIR)/dropin_bad
DROPIN_BAD_PIN := stream_out_iq[0]
TECH_LEF       ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

test-check-lef-dropin: scripts/check_lef_dropin.py | $(if $(DROPIN_REFERENCE),$(DROPIN_CANDIDATE))
	@test -n "$(DROPIN_REFERENCE)" || { echo "drop-in: FAIL ($(BLOCK) drops into no other level's place, DROPIN_REFERENCE is unset)"; exit 1; }
	@mkdir -p $(DROPIN_BAD_DIR)
	layer=$$(awk '$$1 == "PIN" && $$2 == "$(DROPIN_BAD_PIN)" { inside = 1 } inside && $$1 == "LAYER" { print $$2; exit }' \
	  $(DROPIN_CANDIDATE)) && \
	pitch=$$(awk -v layer="$$layer" '$$1 == "LAYER" && $$2 == layer { inside = 1 } \
	  inside && $$1 == "PITCH" { print $$2; exit }' $(TECH_LEF)) && \
	test -n "$$pitch" && \
	awk -v pitch="$$pitch" '$$1 == "PIN" && $$2 == "$(DROPIN_BAD_PIN)" { inside = 1 } \
	  $$1 == "END" && $$2 == "$(DROPIN_BAD_PIN)" { inside = 0 } \
	  inside && $$1 == "RECT" { $$0 = sprintf("        RECT  %s %.3f %s %.3f ;", $$2, $$3 + pitch, $$4, $$5 + pitch) } 1' \
	  $(DROPIN_CANDIDATE) > $(DROPIN_BAD_DIR)/$(TOP).lef && \
	echo "$(DROPIN_BAD_PIN) moved by $$pitch um on $$layer"
	! $(PYTHON) scripts/check_lef_dropin.py $(DROPIN_REFERENCE) $(DROPIN_BAD_DIR)/$(TOP).lef > $(DROPIN_BAD_DIR)/report.txt
	grep -qF "$(DROPIN_BAD_PIN): shapes differ" $(DROPIN_BAD_DIR)/report.txt
	grep -q "^drop-in: FAIL" $(DROPIN_BAD_DIR)/report.txt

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
