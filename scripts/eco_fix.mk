# ============================================================================
# eco_fix.mk : functional metal-only ECO from patched sources
# ============================================================================

# A functional ECO lives in eco/FIX/: patches to the RTL, the model and the
# bench, which are applied to a copy of the sources, and one spare patch for
# each block. rtl/, tb/ and model/ are never written.
FIX          ?= beam_group_range
FIX_PATCHES  := $(addprefix eco/$(FIX)/,rtl.patch model.patch bench.patch)
FIX_DIR      := $(BLOCK_BUILD)/eco/$(FIX)
FIX_SRC      := $(FIX_DIR)/src
FIX_DESIGN   := $(FIX_SRC)/$(BLOCK_DESIGN)
FIX_SYNTH    := $(FIX_DIR)/synth
FIX_NETLIST  := $(FIX_SYNTH)/$(BLOCK).v
FIX_PATCH    := eco/$(FIX)/$(BLOCK).patch
FIX_LAYOUT   := $(FIX_DIR)/layout
FIX_CONFIG   := signoff/$(BLOCK)_$(FIX).toml
FIX_SIGNOFF  := $(FIX_DIR)/signoff
FIX_CHECKS   ?=
FIX_SOURCES  := $(sort $(wildcard rtl/*.sv tb/* model/*.py model/tests/*.py)) $(BLOCK_DESIGN)

.PHONY: fix-source test-fix-source fix-model-test fix-synth fix-layout fix-bench fix-signoff

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(FIX_SRC)/sources.sha256: $(FIX_SOURCES) $(FIX_PATCHES) scripts/eco_design.py FORCE
	$(stamp)

# patch fails on a hunk that does not apply exactly, so a stale patch stops
# the build instead of leaving a half-patched copy.
$(FIX_DESIGN): $(FIX_SRC)/sources.sha256
	rm -rf $(FIX_SRC)/rtl $(FIX_SRC)/tb $(FIX_SRC)/model
	cp -r rtl tb model $(FIX_SRC)/
	for patch_file in $(FIX_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(FIX_SRC) < $$patch_file || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(BLOCK_DESIGN) --root $(FIX_SRC) > $@

fix-source: $(FIX_DESIGN)

# A patch whose context no longer matches the sources must stop the copy.
test-fix-source:
	@mkdir -p $(FIX_DIR)/test_source/eco/$(FIX)
	cp $(FIX_PATCHES) $(FIX_DIR)/test_source/eco/$(FIX)/
	sed -i '0,/^ .*beam_group/s/beam_group/beam_groups/' $(FIX_DIR)/test_source/eco/$(FIX)/rtl.patch
	! $(MAKE) --no-print-directory fix-source FIX_DIR=$(FIX_DIR)/test_source/build \
	  FIX_PATCHES="$(addprefix $(FIX_DIR)/test_source/,$(FIX_PATCHES))" > $(FIX_DIR)/test_source/make.log 2>&1
	grep -q "FAILED" $(FIX_DIR)/test_source/make.log

fix-model-test: $(FIX_DESIGN)
	cd $(FIX_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest model/tests -q -p no:cacheprovider

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

# The unchanged synthesis script on the patched copy
fix-synth: $(FIX_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FIX_SYNTH) DESIGN_JSON=$(FIX_DESIGN)

# ----------------------------------------------------------------------------
# ECO layout and sign-off
# ----------------------------------------------------------------------------

fix-layout:
	$(MAKE) --no-print-directory eco-patch PATCH=$(FIX_PATCH) ECO_NAME=$(FIX) ECO_DIR=$(FIX_LAYOUT)

# Lock, design description and the patched bench on the patched RTL
fix-bench: $(FIX_DESIGN)
	signoff run $(FIX_CONFIG) --only lock,design,bench -j 4 --out $(FIX_DIR)/signoff_bench

fix-signoff: fix-synth fix-layout
	signoff run $(FIX_CONFIG) $(if $(FIX_CHECKS),--only $(FIX_CHECKS)) -j 4 --out $(FIX_SIGNOFF)

# ----------------------------------------------------------------------------
# Paths that the ECO joins
# ----------------------------------------------------------------------------

# Setup in func at SS on the base and the ECO layout, and hold in func and
# shift at FF on the ECO layout, with each layout's own extraction.
FIX_PATHS := $(FIX_DIR)/paths
FIX_FLOP   = $(shell sed -n 's|^connect  *\($(SPARE_PREFIX)[0-9]*_flop[0-9]*\)/CLK .*|\1|p' $(FIX_PATCH))
SPARE_PREFIX ?= spare_

define fix_paths
	@mkdir -p $(FIX_PATHS)/$(1)
	SESSION_CORNER=$(3) SESSION_DELAY=$(4) SESSION_TOP=$(BLOCK) \
	  SESSION_NETLIST=$(abspath $(2)/final.v) SESSION_SPEF=$(abspath $(2)/final.spef) \
	  SESSION_SDC=$(abspath constraints/$(5).sdc) SESSION_REPORTS=$(abspath $(FIX_PATHS)/$(1)) \
	  SESSION_OUT=$(abspath $(FIX_PATHS)/$(1)/paths.tsv) ECO_FLOP=$(6) \
	  $(PNR) scripts/eco_paths.tcl > $(FIX_PATHS)/$(1)/timer.log 2>&1 \
	  || { tail -20 $(FIX_PATHS)/$(1)/timer.log; exit 1; }
	@tail -1 $(FIX_PATHS)/$(1)/paths.tsv | grep -qx end || { echo "$(1): paths.tsv ends early"; exit 1; }
	@sed -n 's|^path\t|$(1)\t|p' $(FIX_PATHS)/$(1)/paths.tsv
endef

.PHONY: fix-paths

fix-paths:
	$(call fix_paths,base_func_ss,$(LAYOUT_DIR),ss,max,func,)
	$(call fix_paths,eco_func_ss,$(FIX_LAYOUT),ss,max,func,$(FIX_FLOP))
	$(call fix_paths,eco_func_ff,$(FIX_LAYOUT),ff,min,func,$(FIX_FLOP))
	$(call fix_paths,eco_shift_ff,$(FIX_LAYOUT),ff,min,shift,$(FIX_FLOP))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: fix-picture

# The whole layout with the islands, and a close-up of the used spares with
# the ECO's new nets
fix-picture: $(FIX_LAYOUT)/6_eco_close.png
	$(MAKE) --no-print-directory eco-picture PATCH=$(FIX_PATCH) ECO_NAME=$(FIX) ECO_DIR=$(FIX_LAYOUT)

$(FIX_LAYOUT)/6_eco_close.png: $(FIX_LAYOUT)/6_eco.odb $(FIX_PATCH) flow/picture.tcl
	PICTURE_DEF=$(FIX_LAYOUT)/final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  PICTURE_GROUPS="$$($(PYTHON) scripts/eco_patch.py spares $(FIX_PATCH))" \
	  PICTURE_FOCUS="$$($(PYTHON) scripts/eco_patch.py spares $(FIX_PATCH))" PICTURE_NETS="eco_*" \
	  openroad -gui -no_splash -exit flow/picture.tcl > $(FIX_LAYOUT)/6_eco_close.picture.log 2>&1 \
	  || { tail -20 $(FIX_LAYOUT)/6_eco_close.picture.log; exit 1; }
