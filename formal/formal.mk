# ============================================================================
# formal.mk : property and mutant proofs
# ============================================================================

FORMAL_DIR     := $(BLOCK_BUILD)/formal
FORMAL_MUTANTS := $(FORMAL_DIR)/mutants
FORMAL_PROOF   := $(PYTHON) formal/run_proof.py --out $(FORMAL_DIR)
FORMAL_CONE    := $(PYTHON) formal/mutant_cone.py --out $(FORMAL_DIR)/cone

# The mask proof builds the register file with the BEAMS of the block's top.
# Its sby file has a task set for each width other than 8, so a top of
# another width stops the run until one is added.
FORMAL_BEAMS := $(shell sed -n 's/^ *parameter int BEAMS = \([0-9]*\)$$/\1/p' rtl/$(BLOCK).sv)
ifeq ($(FORMAL_BEAMS),8)
MASK_TASK :=
else
MASK_TASK := _beams$(FORMAL_BEAMS)
endif

.PHONY: proofs test-proofs proof-mask-legality proof-mask-reach test-proof-mask-legality

# Each proof prints one line: name, engine, result and seconds. Under make -j2
# they run side by side. The chain for survivor 98 and its structural check
# belong to the mutant draw of sorrel_bpe and run for that block alone.
ifeq ($(BLOCK),sorrel_bpe)
proofs: proof-mask-legality proof-mask-reach proof-lane-ctrl proof-store proof-power proof-accum proof-cone

test-proofs: test-proof-mask-legality test-proof-lane-outputs test-proof-lane-ctrl test-proof-store \
             test-proof-power test-proof-accum test-proof-cone
else
proofs: proof-mask-legality proof-mask-reach

test-proofs: test-proof-mask-legality
endif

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
	$(FORMAL_PROOF) mask_legality$(MASK_TASK) formal/mask_legality.sby --task legal$(MASK_TASK)

proof-mask-reach:
	$(FORMAL_PROOF) mask_reach$(MASK_TASK) formal/mask_legality.sby --task reach$(MASK_TASK)

test-proof-mask-legality: $(FORMAL_MUTANTS)/mask_unchecked/bpe_ahb.sv
	$(FORMAL_PROOF) mask_legality_unchecked$(MASK_TASK) formal/mask_legality.sby --task unchecked$(MASK_TASK) \
	  --expect fail --assertion take_mask_legal

ifeq ($(BLOCK),sorrel_bpe)

.PHONY: proof-lane-ctrl proof-store proof-power proof-accum proof-cone test-proof-lane-outputs \
        test-proof-lane-ctrl test-proof-store test-proof-power test-proof-accum test-proof-cone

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

# ----------------------------------------------------------------------------
# Survivor 98, lane to accumulators
# ----------------------------------------------------------------------------

proof-lane-ctrl: $(FORMAL_MUTANTS)/comb_reset/bpe_lane_mutant.sv
	$(FORMAL_PROOF) lane_ctrl formal/lane_ctrl.sby --task comb_reset

proof-store:
	$(FORMAL_PROOF) store formal/store.sby --task design

proof-power:
	$(FORMAL_PROOF) power formal/power.sby --task design

proof-accum:
	$(FORMAL_PROOF) accum formal/accum.sby --task design

# Structural: survivor 98 reaches no port past the proved boundaries
proof-cone:
	$(FORMAL_CONE) cone

# ----------------------------------------------------------------------------
# The same proofs on bad inputs, each of which must fail
# ----------------------------------------------------------------------------

test-proof-lane-outputs: $(FORMAL_MUTANTS)/comb_reset/bpe_lane_mutant.sv
	$(FORMAL_PROOF) lane_outputs formal/lane_outputs.sby --expect fail --assertion lane_sums_equal

test-proof-lane-ctrl: $(FORMAL_MUTANTS)/first_clear/bpe_lane_mutant.sv
	$(FORMAL_PROOF) lane_ctrl_first_clear formal/lane_ctrl.sby --task first_clear \
	  --expect fail --assertion sums_at_prb_end

test-proof-store: $(FORMAL_MUTANTS)/holding_open/bpe_store.sv
	$(FORMAL_PROOF) store_holding_open formal/store.sby --task holding_open --expect fail

test-proof-power: $(FORMAL_MUTANTS)/stage_early/bpe_power.sv
	$(FORMAL_PROOF) power_stage_early formal/power.sby --task stage_early --expect fail --assertion energy_values

test-proof-accum: $(FORMAL_MUTANTS)/update_open/bpe_accum.sv
	$(FORMAL_PROOF) accum_update_open formal/accum.sby --task update_open --expect fail --assertion accumulators

test-proof-cone: $(FORMAL_DIR)/cone/slot_start/bpe_core.sv
	$(FORMAL_CONE) cone_slot_start --replace rtl/bpe_core.sv=$< --expect fail --finding sums_at_prb_end

endif
