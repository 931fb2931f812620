# ============================================================================
# formal.mk : property and mutant proofs
# ============================================================================

FORMAL_DIR     := $(BLOCK_BUILD)/formal
FORMAL_MUTANTS := $(FORMAL_DIR)/mutants
FORMAL_PROOF   := $(PYTHON) formal/run_proof.py --out $(FORMAL_DIR)
FORMAL_CONE    := $(PYTHON) formal/mutant_cone.py --out $(FORMAL_DIR)/cone

# The proofs build the register file and the miters with the BEAMS of the
# level's top module. Each sby file has a task set for each width other than
# 8, so a top of another width stops the run until one is added.
FORMAL_BEAMS := $(shell sed -n 's/^ *parameter int BEAMS = \([0-9]*\)$$/\1/p' rtl/$(TOP).sv)
ifeq ($(FORMAL_BEAMS),8)
BEAMS_TASK :=
else
BEAMS_TASK := _beams$(FORMAL_BEAMS)
endif

.PHONY: proofs test-proofs proof-mask-legality proof-mask-reach test-proof-mask-legality

# Each proof prints one line: name, engine, result and seconds. Under make -j2
# they run side by side. Each block's draw has its own survivors to prove:
# 98 in sorrel_bpe, and 98, 104 and 110 in sorrel_bpe_b4, whose chain for 98
# runs with miters at 4 beams. The survivor proofs belong to those two draws.
# The speed grade runs the register file's proofs, whose sources its design
# define must not reach, because the sby files read the RTL without it. Its
# lane proof sets the pipeline parameter itself and catches its survivor 100.
ifeq ($(BLOCK),sorrel_bpe)
proofs: proof-mask-legality proof-mask-reach proof-lane-ctrl proof-store proof-power proof-accum proof-cone

test-proofs: test-proof-mask-legality test-proof-lane-outputs test-proof-lane-ctrl test-proof-store \
             test-proof-power test-proof-accum test-proof-cone
else ifeq ($(BLOCK),sorrel_bpe_b4)
proofs: proof-mask-legality proof-mask-reach proof-lane-ctrl proof-store proof-power proof-accum proof-cone \
        proof-rank-last-free proof-rank-last-passed

test-proofs: test-proof-mask-legality test-proof-lane-outputs test-proof-lane-ctrl test-proof-store \
             test-proof-power test-proof-accum test-proof-cone test-proof-rank-last-free test-proof-rank-last-passed
else
proofs: proof-defines proof-mask-legality proof-mask-reach proof-lane-pipeline

test-proofs: test-proof-mask-legality test-proof-lane-pipeline
endif

# ----------------------------------------------------------------------------
# Design defines
# ----------------------------------------------------------------------------

# Every source of the sby file but the copies made at run time, searched for
# each design define of the level.
PROOF_DEFINES_SBY ?= formal/mask_legality.sby formal/lane_pipeline.sby

.PHONY: proof-defines

proof-defines:
	defines=$$($(PYTHON) scripts/block_design.py defines --design $(DESIGN_JSON)) || exit 1; \
	files=$$(awk 'FNR == 1 { inside = 0 } /^\[/ { inside = ($$0 == "[files]"); next } inside && NF && $$NF !~ /^\$$/ { print $$NF }' \
	  $(PROOF_DEFINES_SBY) | sort -u); \
	test -n "$$files" || { echo "proof defines: FAIL (no source in $(PROOF_DEFINES_SBY))"; exit 1; }; \
	for define in $$defines; do \
	  status=0; grep -n -w "$${define%%=*}" $$files || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "proof defines: FAIL ($${define%%=*} is tested in a source of $(PROOF_DEFINES_SBY))"; exit 1; \
	  elif [ $$status -ne 1 ]; then \
	    echo "proof defines: FAIL (cannot read every source of $(PROOF_DEFINES_SBY))"; exit 1; \
	  fi; \
	done; \
	if [ -n "$$defines" ]; then echo "proof defines: PASS ($$defines in none of" $$files")"; \
	else echo "proof defines: PASS (the level has no design define)"; fi

# ----------------------------------------------------------------------------
# Port mask of a taken set
# ----------------------------------------------------------------------------

# APPLY no longer checks the port mask
$(FORMAL_MUTANTS)/mask_unchecked/bpe_ahb.sv: rtl/bpe_ahb.sv
	@mkdir -p $(@D)
	sed "s/~(&cfg_next.port_mask)/1'b1/" $< > $@.new
	grep -q "set_legal = 1'b1" $@.new
	mv $@.new $@

proof-mask-legality:
	$(FORMAL_PROOF) mask_legality$(BEAMS_TASK) formal/mask_legality.sby --task legal$(BEAMS_TASK)

proof-mask-reach:
	$(FORMAL_PROOF) mask_reach$(BEAMS_TASK) formal/mask_legality.sby --task reach$(BEAMS_TASK)

test-proof-mask-legality: $(FORMAL_MUTANTS)/mask_unchecked/bpe_ahb.sv
	$(FORMAL_PROOF) mask_legality_unchecked$(BEAMS_TASK) formal/mask_legality.sby --task unchecked$(BEAMS_TASK) \
	  --expect fail --assertion take_mask_legal

# ----------------------------------------------------------------------------
# Copies with one change, made at run time
# ----------------------------------------------------------------------------

# Survivor 98 of the mutant draw: the reset term of comb 1's load is lost
$(FORMAL_MUTANTS)/comb_reset/bpe_lane_mutant.sv: rtl/bpe_lane.sv
	@mkdir -p $(@D)
	sed -e 's/^module bpe_lane (/module bpe_lane_mutant (/' \
	    -e "s/(valid & (comb == 1'(d))) | rst;/(valid \& (comb == 1'(d))) | (rst \& (d == 0));/" $< > $@.new
	grep -q "(rst & (d == 0))" $@.new
	mv $@.new $@

# Survivor 100 of the speed grade's draw: comb 1's sums are written in every
# cycle
$(FORMAL_MUTANTS)/comb1_write/bpe_lane.sv: rtl/bpe_lane.sv
	@mkdir -p $(@D)
	sed "s/assign write = pending | rst;/assign write = pending | rst | (d == 1);/" $< > $@.new
	grep -q "assign write = pending | rst | (d == 1);" $@.new
	mv $@.new $@

# The first sample of a PRB no longer clears the sums
$(FORMAL_MUTANTS)/first_clear/bpe_lane_mutant.sv: rtl/bpe_lane.sv
	@mkdir -p $(@D)
	sed -e 's/^module bpe_lane (/module bpe_lane_mutant (/' \
	    -e "s/= first ? '0 : acc_/= 1'b0 ? '0 : acc_/" $< > $@.new
	test "$$(grep -c "1'b0 ? '0 : acc_" $@.new)" -eq 2
	mv $@.new $@

# The holding registers load in every cycle
$(FORMAL_MUTANTS)/holding_open/bpe_store.sv: rtl/bpe_store.sv
	@mkdir -p $(@D)
	sed "s/assign holding_load = done_1 | rst;/assign holding_load = 1'b1;/" $< > $@.new
	grep -q "holding_load = 1'b1;" $@.new
	mv $@.new $@

# The squarer inputs load on code_valid, a cycle early
$(FORMAL_MUTANTS)/stage_early/bpe_power.sv: rtl/bpe_power.sv
	@mkdir -p $(@D)
	sed "s/assign stage_load = {valid\[2:0\], code_valid}/assign stage_load = {valid[2:1], code_valid, code_valid}/" $< > $@.new
	grep -q "{valid\[2:1\], code_valid, code_valid}" $@.new
	mv $@.new $@

# The port sums update in every cycle
$(FORMAL_MUTANTS)/update_open/bpe_accum.sv: rtl/bpe_accum.sv
	@mkdir -p $(@D)
	sed "s/assign port_update = energy_valid & energy_in_range;/assign port_update = 1'b1;/" $< > $@.new
	grep -q "port_update = 1'b1;" $@.new
	mv $@.new $@

# A bit of lane 1's comb 1 sums also starts the slot end
$(FORMAL_DIR)/cone/slot_start/bpe_core.sv: rtl/bpe_core.sv
	@mkdir -p $(@D)
	sed "s/\.start             (sums_done),/.start             (sums_done | lane_sums[1][80]),/" $< > $@.new
	grep -q "(sums_done | lane_sums\[1\]\[80\])" $@.new
	mv $@.new $@

# Survivor 104 of the 4-beam draw: entry 3 of port 7 never counts as occupied
$(FORMAL_MUTANTS)/last_free/bpe_rank_mutant.sv: rtl/bpe_rank.sv
	@mkdir -p $(@D)
	sed -e 's/^module bpe_rank$$/module bpe_rank_mutant/' \
	    -e 's/occupied\[i\] = held\[i\] & ~candidate_first;/occupied[i] = held[i] \& ~(candidate_first | ((q == 7) \&\& (i == 3)));/' $< > $@.new
	grep -q "^module bpe_rank_mutant$$" $@.new
	grep -q "((q == 7) && (i == 3))" $@.new
	mv $@.new $@

# Survivor 110 of the 4-beam draw: a candidate always passes entry 3 of port 1
$(FORMAL_MUTANTS)/last_passed/bpe_rank_mutant.sv: rtl/bpe_rank.sv
	@mkdir -p $(@D)
	sed -e 's/^module bpe_rank$$/module bpe_rank_mutant/' \
	    -e 's/passes\[i\]   = ~occupied\[i\] |/passes[i]   = ~occupied[i] | ((q == 1) \&\& (i == 3)) |/' $< > $@.new
	grep -q "^module bpe_rank_mutant$$" $@.new
	grep -q "((q == 1) && (i == 3))" $@.new
	mv $@.new $@

# The slot end sends every port of a beam as a candidate
$(FORMAL_MUTANTS)/every_port/bpe_slot_end.sv: rtl/bpe_slot_end.sv
	@mkdir -p $(@D)
	sed "s/candidate_valid <= candidate_end;/candidate_valid <= debias_valid;/" $< > $@.new
	grep -q "candidate_valid <= debias_valid;" $@.new
	mv $@.new $@

# The derivative's top under the name that the structural check reads
$(FORMAL_DIR)/cone/beams4/sorrel_bpe.sv: rtl/sorrel_bpe_b4.sv
	@mkdir -p $(@D)
	sed 's/^module sorrel_bpe_b4$$/module sorrel_bpe/' $< > $@.new
	grep -q "^module sorrel_bpe$$" $@.new
	grep -q "^  parameter int BEAMS = 4$$" $@.new
	mv $@.new $@

ifneq ($(filter $(BLOCK),sorrel_bpe sorrel_bpe_b4),)

.PHONY: proof-lane-ctrl proof-store proof-power proof-accum proof-cone test-proof-lane-outputs \
        test-proof-lane-ctrl test-proof-store test-proof-power test-proof-accum test-proof-cone

# ----------------------------------------------------------------------------
# Survivor 98, lane to accumulators
# ----------------------------------------------------------------------------

proof-lane-ctrl: $(FORMAL_MUTANTS)/comb_reset/bpe_lane_mutant.sv
	$(FORMAL_PROOF) lane_ctrl$(BEAMS_TASK) formal/lane_ctrl.sby --task comb_reset$(BEAMS_TASK)

proof-store:
	$(FORMAL_PROOF) store$(BEAMS_TASK) formal/store.sby --task design$(BEAMS_TASK)

# The power unit has no BEAMS, so both blocks run the same proof
proof-power:
	$(FORMAL_PROOF) power formal/power.sby --task design

proof-accum:
	$(FORMAL_PROOF) accum$(BEAMS_TASK) formal/accum.sby --task design$(BEAMS_TASK)

# ----------------------------------------------------------------------------
# The same proofs on bad inputs, each of which must fail
# ----------------------------------------------------------------------------

test-proof-lane-outputs: $(FORMAL_MUTANTS)/comb_reset/bpe_lane_mutant.sv
	$(FORMAL_PROOF) lane_outputs formal/lane_outputs.sby --expect fail --assertion lane_sums_equal

test-proof-lane-ctrl: $(FORMAL_MUTANTS)/first_clear/bpe_lane_mutant.sv
	$(FORMAL_PROOF) lane_ctrl_first_clear$(BEAMS_TASK) formal/lane_ctrl.sby --task first_clear$(BEAMS_TASK) \
	  --expect fail --assertion sums_at_prb_end

test-proof-store: $(FORMAL_MUTANTS)/holding_open/bpe_store.sv
	$(FORMAL_PROOF) store_holding_open$(BEAMS_TASK) formal/store.sby --task holding_open$(BEAMS_TASK) --expect fail

test-proof-power: $(FORMAL_MUTANTS)/stage_early/bpe_power.sv
	$(FORMAL_PROOF) power_stage_early formal/power.sby --task stage_early --expect fail --assertion energy_values

test-proof-accum: $(FORMAL_MUTANTS)/update_open/bpe_accum.sv
	$(FORMAL_PROOF) accum_update_open$(BEAMS_TASK) formal/accum.sby --task update_open$(BEAMS_TASK) \
	  --expect fail --assertion accumulators

endif

ifeq ($(BLOCK),sorrel_bpe)

# ----------------------------------------------------------------------------
# Survivor 98, lane to the ports
# ----------------------------------------------------------------------------

# Structural: survivor 98 reaches no port past the proved boundaries
proof-cone:
	$(FORMAL_CONE) cone

test-proof-cone: $(FORMAL_DIR)/cone/slot_start/bpe_core.sv
	$(FORMAL_CONE) cone_slot_start --replace rtl/bpe_core.sv=$< --expect fail --finding sums_at_prb_end

endif

ifeq ($(BLOCK),sorrel_bpe_b4)

.PHONY: proof-rank-last-free proof-rank-last-passed test-proof-rank-last-free test-proof-rank-last-passed

# ----------------------------------------------------------------------------
# Survivor 98 at 4 beams, lane to the ports
# ----------------------------------------------------------------------------

proof-cone: $(FORMAL_DIR)/cone/beams4/sorrel_bpe.sv
	$(FORMAL_CONE) cone_beams4 --replace rtl/sorrel_bpe.sv=$<

test-proof-cone: $(FORMAL_DIR)/cone/beams4/sorrel_bpe.sv $(FORMAL_DIR)/cone/slot_start/bpe_core.sv
	$(FORMAL_CONE) cone_beams4_slot_start --replace rtl/sorrel_bpe.sv=$(word 1,$^) \
	  --replace rtl/bpe_core.sv=$(word 2,$^) --expect fail --finding sums_at_prb_end

# ----------------------------------------------------------------------------
# Survivors 104 and 110, ranker behind the slot end
# ----------------------------------------------------------------------------

proof-rank-last-free: $(FORMAL_MUTANTS)/last_free/bpe_rank_mutant.sv
	$(FORMAL_PROOF) rank_last_free formal/rank.sby --task last_free

proof-rank-last-passed: $(FORMAL_MUTANTS)/last_passed/bpe_rank_mutant.sv
	$(FORMAL_PROOF) rank_last_passed formal/rank.sby --task last_passed

test-proof-rank-last-free: $(FORMAL_MUTANTS)/last_free/bpe_rank_mutant.sv $(FORMAL_MUTANTS)/every_port/bpe_slot_end.sv
	$(FORMAL_PROOF) rank_last_free_every_port formal/rank.sby --task last_free_every_port \
	  --expect fail --assertion rank_outputs

test-proof-rank-last-passed: $(FORMAL_MUTANTS)/last_passed/bpe_rank_mutant.sv $(FORMAL_MUTANTS)/every_port/bpe_slot_end.sv
	$(FORMAL_PROOF) rank_last_passed_every_port formal/rank.sby --task last_passed_every_port \
	  --expect fail --assertion rank_outputs

endif

ifeq ($(BLOCK),sorrel_bpe_1g25)

.PHONY: proof-lane-pipeline test-proof-lane-pipeline

# ----------------------------------------------------------------------------
# Speed grade lane against the default lane, survivor 100
# ----------------------------------------------------------------------------

proof-lane-pipeline:
	$(FORMAL_PROOF) lane_pipeline$(BEAMS_TASK) formal/lane_pipeline.sby --task design$(BEAMS_TASK)

# The mutant's comb 1 sum differs at a PRB end only where the stream has a gap
# between a comb 0 sample and the next comb 1 sample that reads its sum.
test-proof-lane-pipeline: $(FORMAL_MUTANTS)/comb1_write/bpe_lane.sv
	$(FORMAL_PROOF) lane_pipeline_comb1_write$(BEAMS_TASK) formal/lane_pipeline.sby --task comb1_write$(BEAMS_TASK) \
	  --expect fail --assertion sums_at_prb_end

endif
