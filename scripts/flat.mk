# ==========================================================================
# flat.mk : flat timing of both levels and the I/O budget
# ==========================================================================

FLAT         ?= build/flat
FLAT_STAGE   ?= final
FLAT_CORNERS := slow typ fast
FLAT_MODES   := func shift
FLAT_SCRIPT  := scripts/flat_timing.tcl
FLAT_STA     := sta -no_init -no_splash -threads 1 -exit

# Extracted parasitics from the flow (build/LEVEL/6_final.CORNER.spef) or
# from the sign-off run (build/signoff/LEVEL/parasitics/CORNER.spef)
FLAT_PARASITICS ?= flow
flat_corner_slow := slow_1p08V_125C
flat_corner_typ  := typ_1p20V_25C
flat_corner_fast := fast_1p32V_m40C
flat_spef = $(if $(filter signoff,$(FLAT_PARASITICS)),build/signoff/$(1)/parasitics/$(flat_corner_$(2)).spef,build/$(1)/6_final.$(2).spef)

# Loaded nets that may go without parasitics
FLAT_UNANNOTATED ?= 0

.PHONY: flat-timing io-budget flat-test

# --------------------------------------------------------------------------
# Netlists by stage
# --------------------------------------------------------------------------

# final: routed netlists with extracted parasitics and propagated clocks.
# place and synth come before the clock tree, so their clocks are ideal and
# their wires are not counted.
ifeq ($(FLAT_STAGE),final)
flat_top    := build/jibe_dem/6_final.v
flat_block  := build/eq_core/6_final.v
flat_clocks := propagated
else ifeq ($(FLAT_STAGE),place)
flat_top    := $(FLAT)/place/jibe_dem.v
flat_block  := $(FLAT)/place/eq_core.v
flat_clocks := ideal
else ifeq ($(FLAT_STAGE),synth)
flat_top    := build/jibe_dem/1_synth.v
flat_block  := build/eq_core/1_synth.v
flat_clocks := ideal
else
$(error FLAT_STAGE is final, place or synth)
endif

# Placed databases, written out as netlists
$(FLAT)/place/jibe_dem.v: build/jibe_dem/3_2_detail_place.odb
$(FLAT)/place/eq_core.v:  build/eq_core/5_place.odb
$(FLAT)/place/%.v:
	mkdir -p $(@D)
	echo 'write_verilog $@' | openroad -no_init -no_splash -threads 1 -db $< -exit /dev/stdin \
	  > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

# --------------------------------------------------------------------------
# One session for each corner and mode
# --------------------------------------------------------------------------

# A session that finishes writes its summary, failing or not. Only a
# session that stops early fails here, and flat-timing judges the rest.
flat_parasitics = $(if $(filter final,$(FLAT_STAGE)),$(call flat_spef,$(1),$(2)))
define flat_session
$(FLAT)/$(FLAT_STAGE)/$(1)/$(2)/summary.txt: $(flat_top) $(flat_block) \
    $(call flat_parasitics,jibe_dem,$(1)) $(call flat_parasitics,eq_core,$(1)) \
    $(FLAT_SCRIPT) flow/constraints/jibe_dem_$(2).sdc
	rm -f $$@ && mkdir -p $$(@D)
	CORNER=$(1) MODE=$(2) SDC=flow/constraints/jibe_dem_$(2).sdc REPORTS=$$(@D) \
	  TOP_NETLIST=$(flat_top) BLOCK_NETLIST=$(flat_block) \
	  TOP_SPEF=$(call flat_parasitics,jibe_dem,$(1)) BLOCK_SPEF=$(call flat_parasitics,eq_core,$(1)) \
	  CLOCKS=$(flat_clocks) UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED) \
	  $(FLAT_STA) $(FLAT_SCRIPT) > $$(@D)/flat_timing.log 2>&1 \
	  || test -s $$@ || { tail -20 $$(@D)/flat_timing.log; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

flat_summaries := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT)/$(FLAT_STAGE)/$(corner)/$(mode)/summary.txt))

# Run with make -j 3: each session takes one thread
flat-timing: $(flat_summaries)
	@for summary in $^; do echo "$$summary: $$(tail -1 $$summary)"; grep -h '^FAIL' $$summary || true; done
	@! grep -l 'FLAT TIMING FAIL' $^ > /dev/null

# --------------------------------------------------------------------------
# I/O budget table
# --------------------------------------------------------------------------

# The table is written into the build folder before it is judged, so that
# a failing run is seen. The final layout's margins must equal those of the
# committed table, which make package-docs renews.
FLAT_BUDGET     ?= $(FLAT)/$(FLAT_STAGE)/io_budget.rst
BUDGET_COMPARED ?= $(if $(filter final,$(FLAT_STAGE)),doc/io_budget.rst)
io-budget: $(FLAT)/$(FLAT_STAGE)/slow/func/summary.txt $(FLAT)/$(FLAT_STAGE)/fast/func/summary.txt scripts/io_budget.py
	python3 scripts/io_budget.py $(FLAT)/$(FLAT_STAGE) $(FLAT_BUDGET) $(if $(BUDGET_COMPARED),--compare $(BUDGET_COMPARED))

# --------------------------------------------------------------------------
# Cases that each check must fail
# --------------------------------------------------------------------------

flat-test:
	bash tests/scripts/flat_cases.sh $(FLAT)/test

# A committed table with one margin moved must fail the comparison
.PHONY: io-budget-bad
io-budget-bad: $(FLAT)/$(FLAT_STAGE)/slow/func/summary.txt $(FLAT)/$(FLAT_STAGE)/fast/func/summary.txt scripts/io_budget.py
	mkdir -p $(FLAT)/test/budget_moved
	sed -E '0,/^Input bus +hold /s/^(Input bus +hold .* )[0-9.]+$$/\19.999/' doc/io_budget.rst > $(FLAT)/test/budget_moved/committed.rst
	status=0; python3 scripts/io_budget.py $(FLAT)/$(FLAT_STAGE) $(FLAT)/test/budget_moved/io_budget.rst \
	  --compare $(FLAT)/test/budget_moved/committed.rst > $(FLAT)/test/budget_moved/io_budget.log 2>&1 || status=$$?; \
	grep -E '^(compared|FAIL|IO BUDGET)' $(FLAT)/test/budget_moved/io_budget.log; \
	if [ $$status -ne 1 ] || ! grep -q 'Input bus hold: margin .* committed 9.999 ns' $(FLAT)/test/budget_moved/io_budget.log; then \
	  echo "expected status 1 and a moved margin, got status $$status"; exit 1; \
	fi; \
	echo "missed as expected (status 1)"

# --------------------------------------------------------------------------
# Bounds between unrelated clocks
# --------------------------------------------------------------------------

# The functional constraints on a fixture with one path each way between
# clk, din_clk and spi_sck. With the din_clk and spi_sck bounds taken out,
# the check must fail.
CLOCK_PAIRS := tests/scripts/clock_pairs/clock_pairs.tcl
.PHONY: clock-pairs clock-pairs-fault
clock-pairs:
	mkdir -p $(FLAT)/clock_pairs
	SDC=flow/constraints/jibe_dem_func.sdc $(FLAT_STA) $(CLOCK_PAIRS) > $(FLAT)/clock_pairs/run.log 2>&1 \
	  || { grep -E '^(pass|FAIL|CLOCK PAIRS|Error)' $(FLAT)/clock_pairs/run.log; exit 1; }
	grep -E '^(pass|FAIL|CLOCK PAIRS)' $(FLAT)/clock_pairs/run.log

clock-pairs-fault:
	mkdir -p $(FLAT)/clock_pairs_fault
	grep -v -e '-from \[get_clocks din_clk\] -to \[get_clocks spi_sck\]' \
	  -e '-from \[get_clocks spi_sck\] -to \[get_clocks din_clk\]' flow/constraints/jibe_dem_func.sdc \
	  > $(FLAT)/clock_pairs_fault/unbounded.sdc
	status=0; SDC=$(FLAT)/clock_pairs_fault/unbounded.sdc $(FLAT_STA) $(CLOCK_PAIRS) \
	  > $(FLAT)/clock_pairs_fault/run.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|CLOCK PAIRS)' $(FLAT)/clock_pairs_fault/run.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  din_clk to spi_sck: required time from a clock edge' $(FLAT)/clock_pairs_fault/run.log; then \
	  echo "clock-pairs-fault: expected a failure on din_clk to spi_sck, got status $$status"; exit 1; \
	fi; \
	echo "clock-pairs-fault: failed as expected"

# The output bus without its forwarded clock's delay cells, timed as wires:
# the setup margin at a 45% clk high time must go negative at the slow
# corner, so the table must fail
UNDELAYED := $(FLAT)/test/undelayed
.PHONY: io-budget-undelayed
io-budget-undelayed: $(flat_top) $(flat_block)
	for corner in slow fast; do \
	  mkdir -p $(UNDELAYED)/$$corner/func; \
	  CORNER=$$corner MODE=func SDC=flow/constraints/jibe_dem_func.sdc REPORTS=$(UNDELAYED)/$$corner/func \
	    TOP_NETLIST=$(flat_top) BLOCK_NETLIST=$(flat_block) \
	    TOP_SPEF=$$([ $$corner = slow ] && echo $(call flat_parasitics,jibe_dem,slow) || echo $(call flat_parasitics,jibe_dem,fast)) \
	    BLOCK_SPEF=$$([ $$corner = slow ] && echo $(call flat_parasitics,eq_core,slow) || echo $(call flat_parasitics,eq_core,fast)) \
	    CLOCKS=$(flat_clocks) UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED) \
	    ZERO_DELAY="u_ddr_out/u_clock_delay_0 u_ddr_out/u_clock_delay_1" \
	    $(FLAT_STA) $(FLAT_SCRIPT) > $(UNDELAYED)/$$corner/func/flat_timing.log 2>&1 \
	    || test -s $(UNDELAYED)/$$corner/func/summary.txt || { tail -20 $(UNDELAYED)/$$corner/func/flat_timing.log; exit 1; }; \
	done
	status=0; python3 scripts/io_budget.py $(UNDELAYED) $(UNDELAYED)/io_budget.rst > $(UNDELAYED)/io_budget.log 2>&1 || status=$$?; \
	grep -E '(Output bus|FAIL|IO BUDGET)' $(UNDELAYED)/io_budget.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL: slow Output bus setup: margin -' $(UNDELAYED)/io_budget.log; then \
	  echo "io-budget-undelayed: expected a negative slow output-bus setup margin, got status $$status"; exit 1; \
	fi; \
	echo "io-budget-undelayed: failed as expected"
