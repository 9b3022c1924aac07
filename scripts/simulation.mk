# ==========================================================================
# simulation.mk : scan shift, four-state and unit bench targets
# ==========================================================================

SIM_CHECKS := build/sim_checks
SCAN_STAGE ?= final
SCAN_SEED  ?= 1

# Each check writes its log beside its work folder and keeps its status
sim_log = mkdir -p $(SIM_CHECKS) && status=0 && { $(1) > $(SIM_CHECKS)/$(2).log 2>&1 || status=$$?; } \
  && cat $(SIM_CHECKS)/$(2).log && exit $$status

.PHONY: sim-checks sim-checks-faults
.PHONY: scan-shift scan-shift-faults four-state four-state-netlist four-state-fault

sim-checks: scan-shift four-state four-state-netlist di-benches out-formatter-bench din-stop-benches bin-fifo-bench test-mode-bench \
  group-first-bench
sim-checks-faults: scan-shift-faults four-state-fault di-benches-faults out-formatter-bench-faults group-first-bench-fault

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


# ==========================================================================
# Deinterleaver pointer benches, outside the sign-off
# ==========================================================================

# Verilator benches of the shared pointer unit alone and of the chip with a
# reset inside the pointer walk. UNIT_RTL names another copy of rtl/, which
# is how the faults below are tried.
UNIT_WORK   ?= build/unit
UNIT_RTL    ?= rtl
UNIT_SEED   ?= 1
UNIT_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_MODELS := tests/unit/cell_models.sv \
  $(addprefix $(UNIT_SRAM)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_2048x64_c2_bm_bist.v)
UNIT_DESIGN  = $(patsubst rtl/%,$(UNIT_RTL)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
UNIT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j $(NUM_CORES)
WALK_RUNS   := rst_n:1 rst_n:2 rst_n:3 soft:1 soft:2 soft:3

# A run passes on a last BENCH line of BENCH PASS with no error printed
unit_verdict = { grep -q '^BENCH PASS' $(1) && ! grep -q -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1); }

.PHONY: di-benches di-pointers di-walk-reset di-benches-faults
di-benches: di-pointers di-walk-reset

di-pointers:
	rm -rf $(UNIT_WORK)/pointers && mkdir -p $(UNIT_WORK)/pointers
	$(UNIT_VERILATOR) --Mdir $(UNIT_WORK)/pointers/obj --top-module di_pointers_tb -o bench \
	  tests/unit/cell_models.sv $(UNIT_RTL)/clock_gate.sv $(UNIT_RTL)/di_pointers.sv tests/unit/di_pointers_tb.sv \
	  > $(UNIT_WORK)/pointers/build.log 2>&1 || { tail -20 $(UNIT_WORK)/pointers/build.log; exit 1; }
	timeout 300 $(UNIT_WORK)/pointers/obj/bench > $(UNIT_WORK)/pointers/run.log 2>&1 || true
	grep -e '^ERROR' -e '^NOTE' -e '^SUMMARY' -e 'BENCH' $(UNIT_WORK)/pointers/run.log || true
	$(call unit_verdict,$(UNIT_WORK)/pointers/run.log) || { echo "di-pointers: FAIL"; exit 1; }
	@echo "di-pointers: PASS"

# Modes 1 to 3 with interleaving, each with rst_n and with the soft reset
# inside the second pointer walk; vectors from the reference model
di-walk-reset:
	rm -rf $(UNIT_WORK)/walk && mkdir -p $(UNIT_WORK)/walk
	python3 tests/unit/di_cases.py --out $(UNIT_WORK)/walk/cases > $(UNIT_WORK)/walk/cases.log 2>&1 \
	  || { tail -20 $(UNIT_WORK)/walk/cases.log; exit 1; }
	$(UNIT_VERILATOR) --Mdir $(UNIT_WORK)/walk/obj --top-module di_walk_reset_tb -o bench -Itb \
	  $(UNIT_MODELS) $(UNIT_DESIGN) tb/din_driver.sv tb/spi_master.sv tb/dout_monitor.sv tests/unit/di_walk_reset_tb.sv \
	  > $(UNIT_WORK)/walk/build.log 2>&1 || { tail -20 $(UNIT_WORK)/walk/build.log; exit 1; }
	failed=0; \
	for run in $(WALK_RUNS); do \
	  reset=$${run%:*}; mode=$${run#*:}; log=$(UNIT_WORK)/walk/$${reset}_mode$$mode.log; \
	  timeout 600 $(UNIT_WORK)/walk/obj/bench +case=di_walk_mode$$mode +cases=$(UNIT_WORK)/walk/cases \
	    +reset=$$reset +seed=$$(( $(UNIT_SEED) * 10 + mode )) +period_ns=11.764 > $$log 2>&1 || true; \
	  if $(call unit_verdict,$$log); then echo "pass  $$reset mode $$mode: $$(grep -m1 'reset asserted' $$log | sed 's/.*: //')"; \
	  else echo "FAIL  $$reset mode $$mode, $$log:"; grep -m8 -e '^ERROR' -e '%Error' $$log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "di-walk-reset: FAIL"; exit 1; }
	@echo "di-walk-reset: PASS"

# Each patch, applied to a copy of rtl/, must make its bench fail
DI_FAULTS := gate_test_enable_low:di-pointers count_without_reset:di-pointers \
  count_without_reset:di-walk-reset pointers_on_pin_reset:di-walk-reset
di-benches-faults:
	wrong=0; \
	for fault in $(DI_FAULTS); do \
	  patch_name=$${fault%:*}; target=$${fault#*:}; work=$(UNIT_WORK)/faults/$$patch_name-$$target; \
	  rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/rtl; \
	  patch -s -p1 -d $$work < tests/unit/faults/$$patch_name.patch || { echo "WRONG $$patch_name: patch does not apply"; wrong=1; continue; }; \
	  if $(MAKE) --no-print-directory $$target UNIT_RTL=$$work/rtl UNIT_WORK=$$work > $$work/make.log 2>&1; then \
	    echo "WRONG $$patch_name: $$target passed"; wrong=1; \
	  elif grep -q "^$$target: FAIL" $$work/make.log; then \
	    echo "ok    $$patch_name: $$target failed"; grep -m3 -e '^ERROR' -e '^FAIL' $$work/make.log | sed 's/^/      /'; \
	  else echo "WRONG $$patch_name: $$target stopped without a verdict, see $$work/make.log"; wrong=1; fi; \
	done; \
	[ $$wrong -eq 0 ] || { echo "di-benches-faults: FAIL"; exit 1; }
	@echo "di-benches-faults: PASS"

# ==========================================================================
# Output formatter bench, outside the sign-off
# ==========================================================================

# Heads of every length with partial heads between them, checked against the
# expected output stream, with the unit's assertions on
FORMATTER_WORK    := $(UNIT_WORK)/out_formatter
FORMATTER_SOURCES  = tests/unit/cell_models.sv $(UNIT_RTL)/clock_gate.sv $(UNIT_RTL)/out_formatter.sv \
  tests/units/out_formatter_tb.sv
formatter_build = rm -rf $(1) && mkdir -p $(1) && { $(UNIT_VERILATOR) --assert --Mdir $(1)/obj \
  --top-module out_formatter_tb -o bench $(FORMATTER_SOURCES) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; }

.PHONY: out-formatter-bench out-formatter-bench-faults
out-formatter-bench:
	$(call formatter_build,$(FORMATTER_WORK))
	timeout 120 $(FORMATTER_WORK)/obj/bench > $(FORMATTER_WORK)/run.log 2>&1 || true
	grep -e '^out_formatter_tb' -e '%Error' -e 'BENCH' $(FORMATTER_WORK)/run.log || true
	$(call unit_verdict,$(FORMATTER_WORK)/run.log) || { echo "out-formatter-bench: FAIL"; exit 1; }
	@echo "out-formatter-bench: PASS"

# With +order_fault one head is written with entries 0 and 1 swapped. The
# bench must fail, and at head_order, since a failure for another reason
# would not show that the assertion sees the fault.
out-formatter-bench-faults:
	$(call formatter_build,$(FORMATTER_WORK)_fault)
	timeout 120 $(FORMATTER_WORK)_fault/obj/bench +order_fault > $(FORMATTER_WORK)_fault/run.log 2>&1 || true
	grep -e '^out_formatter_tb' -e '%Error' -e 'BENCH' $(FORMATTER_WORK)_fault/run.log || true
	if $(call unit_verdict,$(FORMATTER_WORK)_fault/run.log); then \
	  echo "WRONG order_fault: out-formatter-bench passed"; echo "out-formatter-bench-faults: FAIL"; exit 1; fi
	grep -q 'head write out of index order' $(FORMATTER_WORK)_fault/run.log || { \
	  echo "WRONG order_fault: out-formatter-bench failed without head_order"; echo "out-formatter-bench-faults: FAIL"; exit 1; }
	@echo "ok    order_fault: out-formatter-bench failed at head_order"
	@echo "out-formatter-bench-faults: PASS"

# ==========================================================================
# din_clk stop and reset release benches, outside the sign-off
# ==========================================================================

# Chip benches of bins that the pins delivered before din_clk stops, and of
# the drop count across rst_n with the FIFO write side released in time and
# one din_clk edge late (forced at u_bin_fifo.wr_rst_n). Vectors of the
# group case come from the reference model.
DIN_STOP_WORK := $(UNIT_WORK)/din_stop
DIN_STOP_RUNS := group_stop soft_stop pin_release pin_release_late

.PHONY: din-stop-benches
din-stop-benches:
	rm -rf $(DIN_STOP_WORK) && mkdir -p $(DIN_STOP_WORK)
	python3 tests/unit/din_stop_cases.py --out $(DIN_STOP_WORK)/cases > $(DIN_STOP_WORK)/cases.log 2>&1 \
	  || { tail -20 $(DIN_STOP_WORK)/cases.log; exit 1; }
	$(UNIT_VERILATOR) --Mdir $(DIN_STOP_WORK)/obj --top-module din_stop_tb -o bench -Itb \
	  $(UNIT_MODELS) $(UNIT_DESIGN) tb/din_driver.sv tb/spi_master.sv tb/dout_monitor.sv tests/unit/din_stop_tb.sv \
	  > $(DIN_STOP_WORK)/build.log 2>&1 || { tail -20 $(DIN_STOP_WORK)/build.log; exit 1; }
	failed=0; \
	for run in $(DIN_STOP_RUNS); do \
	  log=$(DIN_STOP_WORK)/$$run.log; \
	  timeout 600 $(DIN_STOP_WORK)/obj/bench +test=$$run +cases=$(DIN_STOP_WORK)/cases +seed=$(UNIT_SEED) \
	    +period_ns=11.764 > $$log 2>&1 || true; \
	  if $(call unit_verdict,$$log); then echo "pass  $$run: $$(grep -m1 '^SUMMARY' $$log | sed 's/^SUMMARY test [a-z_]*: //')"; \
	  else echo "FAIL  $$run, $$log:"; grep -m8 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' $$log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "din-stop-benches: FAIL"; exit 1; }
	@echo "din-stop-benches: PASS"

# The same runs on the RTL of commit 049145e, whose FIFO took a bin one
# din_clk edge after the edge that sampled its Q half and whose drop
# counter had a reset of its own: group_stop, soft_stop and
# pin_release_late must fail there, and pin_release must pass.
DIN_STOP_BEFORE := 049145e
.PHONY: din-stop-benches-before
din-stop-benches-before:
	rm -rf $(UNIT_WORK)/before && mkdir -p $(UNIT_WORK)/before
	git archive $(DIN_STOP_BEFORE) rtl | tar -x -C $(UNIT_WORK)/before
	$(MAKE) --no-print-directory din-stop-benches UNIT_RTL=$(UNIT_WORK)/before/rtl \
	  UNIT_WORK=$(UNIT_WORK)/before > $(UNIT_WORK)/before/make.log 2>&1 || true
	grep -e '^pass' -e '^FAIL' -e '^ERROR' $(UNIT_WORK)/before/make.log || true
	wrong=0; \
	for run in group_stop soft_stop pin_release_late; do \
	  grep -q "^FAIL  $$run," $(UNIT_WORK)/before/make.log || { echo "WRONG $$run did not fail before the mend"; wrong=1; }; \
	done; \
	grep -q '^pass  pin_release:' $(UNIT_WORK)/before/make.log || { echo "WRONG pin_release did not pass before the mend"; wrong=1; }; \
	[ $$wrong -eq 0 ] || { echo "din-stop-benches-before: FAIL"; exit 1; }
	@echo "din-stop-benches-before: PASS"

# ==========================================================================
# Bin FIFO bench, outside the sign-off
# ==========================================================================

# Seeded sweep of soft resets, din_clk stops, full FIFO episodes and rst_n
# pulses over 32 din_clk phases to clk, one run a seed, at most four at
# once. BIN_FIFO_DEFINES gives the port list of an older bin_fifo.
BIN_FIFO_WORK    := $(UNIT_WORK)/bin_fifo
BIN_FIFO_SEEDS   ?= 1 2 3 4
BIN_FIFO_DEFINES ?=
BIN_FIFO_JOBS    := $(shell n=$(NUM_CORES); [ "$$n" -gt 4 ] 2>/dev/null && n=4; echo $${n:-4})
BIN_FIFO_BUILD    = $(subst -j $(NUM_CORES),-j $(BIN_FIFO_JOBS),$(UNIT_VERILATOR))

.PHONY: bin-fifo-bench bin-fifo-bench-before
bin-fifo-bench:
	rm -rf $(BIN_FIFO_WORK) && mkdir -p $(BIN_FIFO_WORK)
	$(BIN_FIFO_BUILD) $(BIN_FIFO_DEFINES) --Mdir $(BIN_FIFO_WORK)/obj --top-module bin_fifo_tb -o bench \
	  tests/unit/cell_models.sv $(UNIT_RTL)/clock_gate.sv $(UNIT_RTL)/sync_cell.sv $(UNIT_RTL)/bin_fifo.sv \
	  tests/unit/bin_fifo_tb.sv > $(BIN_FIFO_WORK)/build.log 2>&1 || { tail -20 $(BIN_FIFO_WORK)/build.log; exit 1; }
	echo $(BIN_FIFO_SEEDS) | tr ' ' '\n' | xargs -P $(BIN_FIFO_JOBS) -I SEED \
	  sh -c 'timeout 900 $(BIN_FIFO_WORK)/obj/bench +seed=SEED > $(BIN_FIFO_WORK)/seed_SEED.log 2>&1' || true
	failed=0; \
	for seed in $(BIN_FIFO_SEEDS); do \
	  log=$(BIN_FIFO_WORK)/seed_$$seed.log; \
	  grep -e '^NOTE' -e '^SUMMARY' $$log | sed "s/^/seed $$seed: /" || true; \
	  if $(call unit_verdict,$$log); then echo "pass  seed $$seed"; \
	  else echo "FAIL  seed $$seed, $$log:"; grep -m12 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' $$log || true; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "bin-fifo-bench: FAIL"; exit 1; }
	@echo "bin-fifo-bench: PASS"

# The same bench on the RTL of commit 89f1523, whose bin_fifo has neither
# soft_end nor pin_rst_n and asks for the write side's new phase one clk
# cycle after the pulse ends. It must fail there on the first bin read
# after a pulse (c) or on what a pulse drops or lets through (a, b), and
# for a pulse that does not follow another within two din_clk edges, which
# the present RTL still gets wrong (design review, DR-26).
BIN_FIFO_BEFORE := 89f1523
bin-fifo-bench-before:
	rm -rf $(UNIT_WORK)/bin_fifo_before && mkdir -p $(UNIT_WORK)/bin_fifo_before
	git archive $(BIN_FIFO_BEFORE) rtl | tar -x -C $(UNIT_WORK)/bin_fifo_before
	$(MAKE) --no-print-directory bin-fifo-bench UNIT_RTL=$(UNIT_WORK)/bin_fifo_before/rtl \
	  UNIT_WORK=$(UNIT_WORK)/bin_fifo_before BIN_FIFO_DEFINES="-DNO_SOFT_END -DNO_PIN_RST" \
	  > $(UNIT_WORK)/bin_fifo_before/make.log 2>&1 || true
	grep -e '^seed .*SUMMARY' -e '^pass' -e '^FAIL' $(UNIT_WORK)/bin_fifo_before/make.log || true
	grep -m6 '^ERROR' $(UNIT_WORK)/bin_fifo_before/make.log || true
	grep -q '^bin-fifo-bench: FAIL' $(UNIT_WORK)/bin_fifo_before/make.log \
	  || { echo "WRONG bin-fifo-bench did not fail on $(BIN_FIFO_BEFORE)"; echo "bin-fifo-bench-before: FAIL"; exit 1; }
	awk '/^ERROR .* \((a|b|c)\) / && !/din_clk edges from then to this start/ { found = 1 } END { exit !found }' \
	  $(UNIT_WORK)/bin_fifo_before/bin_fifo/seed_*.log \
	  || { echo "WRONG bin-fifo-bench failed on $(BIN_FIFO_BEFORE) without an (a), (b) or (c) error on a lone pulse"; \
	       echo "bin-fifo-bench-before: FAIL"; exit 1; }
	@echo "bin-fifo-bench-before: PASS"

# ==========================================================================
# Test mode bench, also an extra bench of the sign-off
# ==========================================================================

# The chip with test_mode at 1 and scan_en at 0, the din_clk and spi_sck
# pads held low: SPI frames and bins driven against clk
TEST_MODE_WORK  := $(UNIT_WORK)/test_mode
TEST_MODE_JOBS  := $(shell n=$(NUM_CORES); [ "$$n" -gt 4 ] 2>/dev/null && n=4; echo $${n:-4})
TEST_MODE_BUILD  = $(subst -j $(NUM_CORES),-j $(TEST_MODE_JOBS),$(UNIT_VERILATOR))

.PHONY: test-mode-bench
test-mode-bench:
	rm -rf $(TEST_MODE_WORK) && mkdir -p $(TEST_MODE_WORK)
	$(TEST_MODE_BUILD) --Mdir $(TEST_MODE_WORK)/obj --top-module test_mode_tb -o bench \
	  $(UNIT_MODELS) $(UNIT_DESIGN) tests/unit/test_mode_tb.sv \
	  > $(TEST_MODE_WORK)/build.log 2>&1 || { tail -20 $(TEST_MODE_WORK)/build.log; exit 1; }
	timeout 120 $(TEST_MODE_WORK)/obj/bench +seed=$(UNIT_SEED) +period_ns=11.764 > $(TEST_MODE_WORK)/run.log 2>&1 || true
	grep -e '^ERROR' -e '^NOTE' -e '^SUMMARY' -e 'BENCH' -e '%Error' $(TEST_MODE_WORK)/run.log || true
	$(call unit_verdict,$(TEST_MODE_WORK)/run.log) || { echo "test-mode-bench: FAIL"; exit 1; }
	@echo "test-mode-bench: PASS"

# ==========================================================================
# Groups at odd first segments, outside the sign-off
# ==========================================================================

# Chip bench of model cases whose groups start at segments of 1 and 3
# modulo 4 in each mode. The groups of tests/cases that send output start
# at 0 and 2 modulo 4, where a bin's group segment taken as S + F equals
# S - F in two bits.
GROUP_FIRST_WORK  := $(UNIT_WORK)/group_first
GROUP_FIRST_CASES := group_first_mode1 group_first_mode2 group_first_mode3

.PHONY: group-first-bench group-first-bench-fault
group-first-bench:
	rm -rf $(GROUP_FIRST_WORK) && mkdir -p $(GROUP_FIRST_WORK)
	python3 tests/unit/group_first_cases.py --out $(GROUP_FIRST_WORK)/cases > $(GROUP_FIRST_WORK)/cases.log 2>&1 \
	  || { tail -20 $(GROUP_FIRST_WORK)/cases.log; exit 1; }
	cat $(GROUP_FIRST_WORK)/cases.log
	$(TEST_MODE_BUILD) --Mdir $(GROUP_FIRST_WORK)/obj --top-module case_tb -o bench -Itb \
	  $(UNIT_MODELS) $(UNIT_DESIGN) tb/din_driver.sv tb/spi_master.sv tb/dout_monitor.sv tests/unit/case_tb.sv \
	  > $(GROUP_FIRST_WORK)/build.log 2>&1 || { tail -20 $(GROUP_FIRST_WORK)/build.log; exit 1; }
	echo $(GROUP_FIRST_CASES) | tr ' ' '\n' | xargs -P $(TEST_MODE_JOBS) -I CASE \
	  sh -c 'timeout 900 $(GROUP_FIRST_WORK)/obj/bench +cases=$(GROUP_FIRST_WORK)/cases +case=CASE \
	    +seed=$(UNIT_SEED) +period_ns=11.764 > $(GROUP_FIRST_WORK)/CASE.log 2>&1' || true
	failed=0; \
	for name in $(GROUP_FIRST_CASES); do \
	  log=$(GROUP_FIRST_WORK)/$$name.log; \
	  if $(call unit_verdict,$$log); then echo "pass  $$name: $$(grep -m1 '^SUMMARY' $$log | sed 's/^SUMMARY case [a-z_0-9]*: //')"; \
	  else echo "FAIL  $$name, $$log:"; grep -m8 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' $$log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "group-first-bench: FAIL"; exit 1; }
	@echo "group-first-bench: PASS"

# The same bench on a copy of rtl/ whose group segment adds the first
# segment. It must fail there on a compared carrier, not in its build.
group-first-bench-fault:
	rm -rf $(UNIT_WORK)/group_first_fault && mkdir -p $(UNIT_WORK)/group_first_fault
	cp -r rtl $(UNIT_WORK)/group_first_fault/rtl
	patch -s -p1 -d $(UNIT_WORK)/group_first_fault < tests/unit/faults/group_segment_sum.patch
	$(MAKE) --no-print-directory group-first-bench UNIT_RTL=$(UNIT_WORK)/group_first_fault/rtl \
	  UNIT_WORK=$(UNIT_WORK)/group_first_fault > $(UNIT_WORK)/group_first_fault/make.log 2>&1 || true
	grep -e '^pass' -e '^FAIL' -e '^ERROR' $(UNIT_WORK)/group_first_fault/make.log | head -20 || true
	grep -q '^group-first-bench: FAIL' $(UNIT_WORK)/group_first_fault/make.log \
	  || { echo "WRONG group-first-bench did not fail with tests/unit/faults/group_segment_sum.patch"; \
	       echo "group-first-bench-fault: FAIL"; exit 1; }
	cat $(UNIT_WORK)/group_first_fault/group_first/group_first_mode*.log \
	  | grep -q 'dout: group_first_mode[0-9]: carrier [0-9]* expected' \
	  || { echo "WRONG group-first-bench failed with no compared carrier wrong"; echo "group-first-bench-fault: FAIL"; exit 1; }
	@echo "group-first-bench-fault: PASS"
