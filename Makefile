# ============================================================================
# Makefile : synthesis, layout stages, pictures and layout checks
# ============================================================================

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

# Three hardened levels come from one RTL: sorrel_bpe with 8 beams (built in
# build/), the derivative sorrel_bpe_b4 with 4 beams and the speed grade
# sorrel_bpe_1g25, the 8-beam block at 1.25 GHz, each built in a folder of
# its own. BLOCK names the level and TOP its top module: the speed grade's
# top module is sorrel_bpe, with the design define of its pipeline. Every
# target acts on BLOCK; make signoff, handoff and ci run every level.
# sorrel_bpe comes first, because the speed grade's frozen check starts from
# its layout.
BLOCKS := sorrel_bpe sorrel_bpe_b4 sorrel_bpe_1g25
BLOCK  ?= sorrel_bpe

ifeq ($(BLOCK),sorrel_bpe)
TOP          := sorrel_bpe
BLOCK_BUILD  := build
BLOCK_DESIGN := design.json
FLOW_VARIANT :=
else ifeq ($(BLOCK),sorrel_bpe_b4)
TOP          := sorrel_bpe_b4
BLOCK_BUILD  := build/sorrel_bpe_b4
BLOCK_DESIGN := design_b4.json
FLOW_VARIANT := flow/sorrel_bpe_b4.tcl
else ifeq ($(BLOCK),sorrel_bpe_1g25)
TOP          := sorrel_bpe
BLOCK_BUILD  := build/sorrel_bpe_1g25
BLOCK_DESIGN := design_1g25.json
FLOW_VARIANT := flow/sorrel_bpe_1g25.tcl
else
$(error BLOCK is $(BLOCK); expected one of $(BLOCKS))
endif

# A patched copy of the sources is synthesized with DESIGN_JSON set on the
# command line to its own description.
DESIGN_JSON    := $(BLOCK_DESIGN)
LAYOUT_DIR     ?= $(BLOCK_BUILD)/layout
CHECKS_DIR     ?= $(BLOCK_BUILD)/checks
VIEWS_DIR      ?= $(BLOCK_BUILD)/views
PAIR_DIR       ?= $(BLOCK_BUILD)/pair
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
SIGNOFF_DIR    := $(BLOCK_BUILD)/signoff
# Cores of a whole sign-off run, pinned so that two blocks can run side by side
SIGNOFF_JOBS   ?= 6

export BLOCK TOP DESIGN_JSON FLOW_VARIANT

include tools/tools.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/handoff.mk
include scripts/timing.mk
include tests/inject/inject.mk
include tests/reset_phase/reset_phase.mk
include tests/faults/faults.mk
include formal/formal.mk
include scripts/eco.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

export PLATFORM_DIR LAYOUT_DIR SYNTH_NETLIST

.DELETE_ON_ERROR:
.PHONY: layout floorplan place cts route finish eco pictures check_floorplan test_check_floorplan early clean_layout

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

COMMON_INPUTS    := flow/settings.tcl constraints/func.sdc constraints/period.tcl $(DESIGN_JSON) $(PNR_HOOKS) $(FLOW_VARIANT)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS     := $(LAYOUT_DIR)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/spare_islands.tcl
CTS_INPUTS       := $(LAYOUT_DIR)/2_place.odb flow/cts.tcl
ROUTE_INPUTS     := $(LAYOUT_DIR)/3_cts.odb flow/route.tcl
FINAL_INPUTS     := $(LAYOUT_DIR)/4_route.odb flow/finish.tcl flow/merge_gds.py

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on new content and never on a new
# date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(LAYOUT_DIR)/1_floorplan.sha256: $(COMMON_INPUTS) $(FLOORPLAN_INPUTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/2_place.sha256: $(COMMON_INPUTS) $(PLACE_INPUTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/3_cts.sha256: $(COMMON_INPUTS) $(CTS_INPUTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/4_route.sha256: $(COMMON_INPUTS) $(ROUTE_INPUTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/5_final.sha256: $(COMMON_INPUTS) $(FINAL_INPUTS) FORCE
	$(stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call run_stage,floorplan,1_floorplan)

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/2_place.sha256
	$(call run_stage,place,2_place)

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/3_cts.sha256
	$(call run_stage,cts,3_cts)

$(LAYOUT_DIR)/4_route.odb: $(LAYOUT_DIR)/4_route.sha256
	$(call run_stage,route,4_route)

$(LAYOUT_DIR)/5_final.odb: $(LAYOUT_DIR)/5_final.sha256
	$(call run_stage,finish,5_final)

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/5_final.odb

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place:     $(LAYOUT_DIR)/2_place.odb
cts:       $(LAYOUT_DIR)/3_cts.odb
route:     $(LAYOUT_DIR)/4_route.odb
finish:    $(LAYOUT_DIR)/5_final.odb
layout:    $(LAYOUT_DIR)/final.gds

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The router draws no pictures, so OpenROAD renders each stage's DEF. The
# placement picture colours the units.
UNIT_PATTERNS := u_stream_pipe.* u_core.lane* u_core.u_beam_select* u_core.u_store* \
                 u_core.u_power* u_core.u_accum* u_core.u_rank* u_merge*

$(LAYOUT_DIR)/2_place.png: PICTURE_GROUPS = $(UNIT_PATTERNS)

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/$*.def PICTURE_PNG=$(abspath $@) PICTURE_GROUPS="$(PICTURE_GROUPS)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/$*.picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$*.picture.log; exit 1; }

$(LAYOUT_DIR)/5_final.png: $(LAYOUT_DIR)/5_final.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/5_final.picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/5_final.picture.log; exit 1; }

pictures: $(foreach stage,1_floorplan 2_place 3_cts 4_route 5_final,$(LAYOUT_DIR)/$(stage).png)

# ----------------------------------------------------------------------------
# Timing repair round on the routed database
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/eco/6_eco.sha256: $(COMMON_INPUTS) $(LAYOUT_DIR)/5_final.odb flow/eco.tcl flow/merge_gds.py FORCE
	$(stamp)

$(LAYOUT_DIR)/eco/6_eco.odb: $(LAYOUT_DIR)/eco/6_eco.sha256
	$(PNR) flow/eco.tcl > $(LAYOUT_DIR)/eco/6_eco.log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/eco/6_eco.log; exit 1; }

eco: $(LAYOUT_DIR)/eco/6_eco.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A derivative's floorplan is held to its own settings as well.
FLOORPLAN_VARIANT := $(if $(FLOW_VARIANT),--variant $(FLOW_VARIANT))

check_floorplan: $(LAYOUT_DIR)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_VARIANT) $(LAYOUT_DIR)/2_place.def

# The checker must fail on a floorplan with known faults, each of them seen.
ifeq ($(BLOCK),sorrel_bpe_b4)
test_check_floorplan:
	@mkdir -p $(LAYOUT_DIR)
	! $(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_VARIANT) tests/cases/check_floorplan_b4_bad.def \
	  > $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "expected the frozen outline (0 0) (147.150 185.760) um" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "at the east, expected it centred" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "the west column beside the row is 7.000 um" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "is 6.00 um wide" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "has no placement blockage" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "bank.*4.*is FN, expected N" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "channel_buffer stands .* below the row keep-out" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	! grep -q "column_buffer" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "none beside the SRAM row" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "west twin at 150.016 um on M6" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "clk is not at the north centre" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
	grep -q "signal wires on M8" $(LAYOUT_DIR)/check_floorplan_b4_bad.txt
else
test_check_floorplan:
	@mkdir -p $(LAYOUT_DIR)
	! $(PYTHON) scripts/check_floorplan.py tests/cases/check_floorplan_bad.def > $(LAYOUT_DIR)/check_floorplan_bad.txt
	grep -q "is N, expected FN" $(LAYOUT_DIR)/check_floorplan_bad.txt
	grep -q "west twin at" $(LAYOUT_DIR)/check_floorplan_bad.txt
	grep -q "below the row keep-out" $(LAYOUT_DIR)/check_floorplan_bad.txt
	grep -q "has no placement blockage" $(LAYOUT_DIR)/check_floorplan_bad.txt
	grep -q "clk is not at the north centre" $(LAYOUT_DIR)/check_floorplan_bad.txt
	grep -q "signal wires on M8" $(LAYOUT_DIR)/check_floorplan_bad.txt
	grep -q "expected the frozen outline" $(LAYOUT_DIR)/check_floorplan_bad.txt
endif

# Worst setup path of each group after placement, for trials
.PHONY: placed-paths

placed-paths: $(LAYOUT_DIR)/2_place.odb
	$(PNR) flow/placed_paths.tcl > $(LAYOUT_DIR)/placed_paths.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/placed_paths.log; exit 1; }
	cut -f 1-5 $(LAYOUT_DIR)/placed_paths/paths.tsv

# The sign-off DRC samples a fifth of the windows; further seeds draw others.
# Each run empties its own folder, so each seed has one of its own.
DRC_SEEDS ?= 19 20 21 22

.PHONY: drc-seeds

drc-seeds: $(addprefix drc-seed-,$(DRC_SEEDS))

drc-seed-%: $(LAYOUT_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j 2 --out $(SIGNOFF_DIR)/drc_seed$* \
	  > $(SIGNOFF_DIR)/drc_seed$*.log 2>&1; status=$$?; tail -3 $(SIGNOFF_DIR)/drc_seed$*.log; exit $$status

early: $(LAYOUT_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/2_place.def -j 4 --out $(SIGNOFF_DIR)/early

clean_layout:
	rm -rf $(LAYOUT_DIR)

# ----------------------------------------------------------------------------
# Model, sign-off and continuous integration
# ----------------------------------------------------------------------------


.PHONY: model-test signoff-bench function-checks ci signoff

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest model/tests -q -p no:cacheprovider

# Lock, design description, bench, mutants and coverage, on the RTL alone
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(SIGNOFF_DIR)/bench

# Proofs, the injection run, the reset phase sweep and the fault tests, each
# with its bad inputs
function-checks:
	$(MAKE) -j2 proofs test-proofs
	$(MAKE) inject inject-verilator test-inject
	$(MAKE) reset-phase test-reset-phase
	$(MAKE) faults test-faults

# Each block's folders follow from BLOCK, so a sub-make for another block
# must not inherit this one's layout folder.
block_make = env -u LAYOUT_DIR $(MAKE) -j1 BLOCK=$(1)

# A target for every block in turn, or for the one that BLOCK names on the
# command line
for_blocks = $(if $(filter command line,$(origin BLOCK)),$(MAKE) $(1),\
  for block in $(BLOCKS); do $(call block_make,$$block) $(1) || exit 1; done)

# The test command of the README runs, for each block side by side: bench,
# proofs and injection run, synthesis, placement, equivalence of the placed
# netlist, early sign-off and the floorplan targets.
CI_BLOCK := signoff-bench function-checks synth equivalence place equivalence-layout early check_floorplan \
            test_check_floorplan

.PHONY: ci-block $(addprefix ci-,$(BLOCKS)) signoff-block

ci-block: $(CI_BLOCK)

$(addprefix ci-,$(BLOCKS)): ci-%:
	$(call block_make,$*) ci-block

ci: model-test check-derived-top test-derived-top
	$(MAKE) -j3 $(addprefix ci-,$(BLOCKS))

# The whole sign-off on the routed layout, then the block's own checks, views,
# the bad inputs of the hand-off checks, the function checks and the
# rehearsal patch of the metal-only ECO stage with its bad patches.
signoff-block: $(LAYOUT_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/full
	$(MAKE) checks views check-models check-pair test-check-handoff-sdc test-check-pair-edges function-checks \
	  eco-patch test-eco-patch

signoff:
	$(call for_blocks,signoff-block)

# The speed grade's frozen check and its drop-in check start from the
# sorrel_bpe layout, which is built first.
ifeq ($(BLOCK),sorrel_bpe_1g25)
.PHONY: dropin-start

dropin-start:
	$(call block_make,sorrel_bpe) layout

signoff-block: dropin-start
endif

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# The README's pictures are reduced copies of the stage pictures.
doc/images/layout.png: $(LAYOUT_DIR)/5_final.png
	convert $< -resize 400x -colors 64 $@

doc/images/placement.png: $(LAYOUT_DIR)/2_place.png
	convert $< -resize 400x -colors 64 $@

# The derivative's stage pictures come from make BLOCK=sorrel_bpe_b4 pictures.
doc/images/layout_b4.png: build/sorrel_bpe_b4/layout/5_final.png
	convert $< -resize 400x -colors 64 $@

doc/images/placement_b4.png: build/sorrel_bpe_b4/layout/2_place.png
	convert $< -resize 400x -colors 64 $@

# The spare pictures are those of the ECO rehearsals, with the islands
# highlighted (make eco-picture, and with BLOCK=sorrel_bpe_b4).
doc/images/spares.png: build/eco/rehearsal_sorrel_bpe/6_eco.png
	convert $< -resize 400x -colors 64 $@

doc/images/spares_b4.png: build/sorrel_bpe_b4/eco/rehearsal_sorrel_bpe_b4/6_eco.png
	convert $< -resize 400x -colors 64 $@

# The speed grade's stage pictures come from make BLOCK=sorrel_bpe_1g25 pictures.
doc/images/layout_1g25.png: build/sorrel_bpe_1g25/layout/5_final.png
	convert $< -resize 400x -colors 64 $@

doc/images/placement_1g25.png: build/sorrel_bpe_1g25/layout/2_place.png
	convert $< -resize 400x -colors 64 $@

doc-images: doc/images/layout.png doc/images/placement.png doc/images/layout_b4.png doc/images/placement_b4.png \
            doc/images/spares.png doc/images/spares_b4.png doc/images/layout_1g25.png doc/images/placement_1g25.png

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

.PHONY: cases

# Expected results of the bench's runs, from the reference model
cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/gen_cases.py

# ----------------------------------------------------------------------------
# Derivative top
# ----------------------------------------------------------------------------

.PHONY: derived-top check-derived-top test-derived-top

DERIVE_TOP := $(PYTHON) scripts/derive_top.py --top sorrel_bpe_b4 --beams 4

derived-top:
	$(DERIVE_TOP) --out rtl/sorrel_bpe_b4.sv

check-derived-top:
	$(DERIVE_TOP) --out rtl/sorrel_bpe_b4.sv --check

# A copy that still says 8 beams must fail the check.
test-derived-top:
	@mkdir -p build/derived_top
	sed -e 's/parameter int BEAMS = 4/parameter int BEAMS = 8/' rtl/sorrel_bpe_b4.sv > build/derived_top/stale.sv
	! $(DERIVE_TOP) --out build/derived_top/stale.sv --check > build/derived_top/stale.txt 2>&1
	grep -q "is not what rtl/sorrel_bpe.sv gives" build/derived_top/stale.txt
