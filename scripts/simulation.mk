# ==========================================================================
# simulation.mk : scan shift and four-state simulation targets
# ==========================================================================

SIM_CHECKS := build/sim_checks
SCAN_STAGE ?= final
SCAN_SEED  ?= 1

# Each check writes its log beside its work folder and keeps its status
sim_log = mkdir -p $(SIM_CHECKS) && status=0 && { $(1) > $(SIM_CHECKS)/$(2).log 2>&1 || status=$$?; } \
  && cat $(SIM_CHECKS)/$(2).log && exit $$status

.PHONY: sim-checks sim-checks-faults
.PHONY: scan-shift scan-shift-faults four-state four-state-netlist four-state-fault

sim-checks: scan-shift four-state four-state-netlist
sim-checks-faults: scan-shift-faults four-state-fault

# ==========================================================================
# Scan shift through every chain, both levels' netlists
# ==========================================================================

# SCAN_STAGE = placed runs the stitched netlists before routing
scan-shift:
	$(call sim_log,python3 scripts/scan_shift.py --stage $(SCAN_STAGE) --seed $(SCAN_SEED) \
	  --work $(SIM_CHECKS)/scan_shift,scan_shift)

# A swapped pair of cells and a short chain file must both fail
scan-shift-faults:
	$(call sim_log,python3 scripts/scan_shift.py --stage $(SCAN_STAGE) --seed $(SCAN_SEED) \
	  --fault tests/scripts/scan_shift_faults.json --work $(SIM_CHECKS)/scan_shift_faults,scan_shift_faults)

# ==========================================================================
# Four-state run after reset
# ==========================================================================

# Icarus takes the RTL of the top; eq_core's synthesized netlist stands in
# for the RTL files that it rejects
four-state: build/eq_core/1_synth.v
	$(call sim_log,python3 scripts/four_state.py --work $(SIM_CHECKS)/four_state,four_state)

four-state-netlist: build/jibe_dem/1_synth.v build/eq_core/1_synth.v
	$(call sim_log,python3 scripts/four_state.py --netlist --work $(SIM_CHECKS)/four_state_netlist,four_state_netlist)

# A flop without its reset must fail
four-state-fault: build/eq_core/1_synth.v
	$(call sim_log,python3 scripts/four_state.py --fault tests/scripts/four_state_lost_reset.patch \
	  --work $(SIM_CHECKS)/four_state_fault,four_state_fault)

# --------------------------------------------------------------------------
# Proofs of mutant survivors (SymbiYosys), outside CI
# --------------------------------------------------------------------------

# Each proof must pass and its deliberately wrong twin must fail; a time-out
# counts as a failure, never as a proof
PROOFS      := s2_data token_delayed zero_e6
PROOF_WORK  := build/proofs
PROOF_LIMIT ?= 2400
.PHONY: proofs
proofs:
	mkdir -p $(PROOF_WORK)
	for proof in $(PROOFS); do \
	  for variant in $$proof $${proof}_wrong; do \
	    status=0; (cd tests/proofs/$$variant && timeout $(PROOF_LIMIT) sby -f -d $(abspath $(PROOF_WORK))/$$variant proof.sby) \
	      > $(PROOF_WORK)/$$variant.log 2>&1 || status=$$?; \
	    tail -1 $(PROOF_WORK)/$$variant.log; \
	    if [ $$variant = $$proof ] && [ $$status -ne 0 ]; then echo "proofs: $$variant did not pass ($$status)"; exit 1; fi; \
	    if [ $$variant != $$proof ] && ! grep -q 'DONE (FAIL' $(PROOF_WORK)/$$variant.log; then echo "proofs: $$variant did not fail"; exit 1; fi; \
	  done; \
	done
	@echo "proofs: PASS ($(PROOFS))"

