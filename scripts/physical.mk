# ==========================================================================
# physical.mk : pad order, utilization, current density and clock skew
# ==========================================================================

CHECKS          := build/checks
CHECK_THREADS   ?= 2
CHECK_PYTHON    := openroad -no_init -python -exit
CHECK_STA       := openroad -no_init -threads $(CHECK_THREADS) -python -exit

# Databases: each level's latest legal stage, 6_final once it exists
CHECK_TOP_STAGES := $(sort $(wildcard build/jibe_dem/[3-6]_*.odb))
CHECK_EQ_STAGES  := $(sort $(wildcard build/eq_core/[5-6]_*.odb))
CHECK_TOP_DB    ?= $(lastword $(filter-out %/3_1_global_place.odb,$(CHECK_TOP_STAGES)))
CHECK_EQ_DB     ?= $(lastword $(CHECK_EQ_STAGES))
CHECK_CLOCK_DB  ?= $(lastword $(filter build/jibe_dem/4_% build/jibe_dem/5_% build/jibe_dem/6_%,$(CHECK_TOP_STAGES)))
CHECK_SPEF      ?= $(if $(findstring 6_final,$(CHECK_CLOCK_DB)),$(wildcard build/jibe_dem/6_final.spef))
CHECK_PLACED_DB := build/jibe_dem/3_2_detail_place.odb

.PHONY: physical physical-pad-order physical-utilization physical-current-density physical-clock-skew
physical: physical-pad-order physical-utilization physical-current-density physical-clock-skew

# --------------------------------------------------------------------------
# Checks on the real databases
# --------------------------------------------------------------------------

# $(1) command, $(2) log; the log is shown and the check's status kept
define run_check
	status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -v -e '^\[INFO ODB' $(2); \
	exit $$status
endef

physical-pad-order:
	mkdir -p $(CHECKS)
	$(call run_check,$(CHECK_PYTHON) scripts/pad_order.py $(CHECK_TOP_DB),$(CHECKS)/pad_order.txt)

physical-utilization:
	mkdir -p $(CHECKS)
	$(call run_check,$(CHECK_PYTHON) scripts/utilization.py $(CHECK_TOP_DB) $(CHECK_EQ_DB),$(CHECKS)/utilization.txt)

# eq_core first: its power goes into the chip's grid at its pins
physical-current-density:
	mkdir -p $(CHECKS)
	$(call run_check,$(CHECK_STA) scripts/current_density.py $(CHECK_EQ_DB) --level eq_core \
	  --work $(CHECKS)/current_density_eq_core --power-out $(CHECKS)/eq_core_power.txt,$(CHECKS)/current_density_eq_core.txt)
	$(call run_check,$(CHECK_STA) scripts/current_density.py $(CHECK_TOP_DB) --level chip \
	  --work $(CHECKS)/current_density_chip --instance-power u_eq_core=$(CHECKS)/eq_core_power.txt,$(CHECKS)/current_density_chip.txt)

# One corner a session
physical-clock-skew:
	mkdir -p $(CHECKS)
	$(call run_check,$(CHECK_STA) scripts/clock_skew.py $(CHECK_CLOCK_DB) --corner slow \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --details $(CHECKS)/clock_skew_slow.tsv,$(CHECKS)/clock_skew_slow.txt)
	$(call run_check,$(CHECK_STA) scripts/clock_skew.py $(CHECK_CLOCK_DB) --corner fast \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --details $(CHECKS)/clock_skew_fast.tsv,$(CHECKS)/clock_skew_fast.txt)

# --------------------------------------------------------------------------
# Each check on a bad input, which it must fail with status 1
# --------------------------------------------------------------------------

# $(1) command, $(2) log, $(3) reason the check must give
define expect_miss
	status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -E -e '$(3)' -e '^[a-z_]+: (PASS|FAIL)' $(2) || true; \
	if [ $$status -ne 1 ] || ! grep -qE -e '$(3)' $(2); then \
	  echo "expected status 1 and '$(3)', got status $$status"; exit 1; \
	fi; \
	echo "missed as expected (status 1)"
endef

.PHONY: physical-bad physical-bad-pad-order physical-bad-utilization
.PHONY: physical-bad-current-density physical-bad-clock-skew
physical-bad: physical-bad-pad-order physical-bad-utilization physical-bad-current-density physical-bad-clock-skew

physical-bad-pad-order:
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) tests/scripts/swap_pads.py $(CHECK_PLACED_DB) $(CHECKS)/pad_swap.odb
	$(call expect_miss,$(CHECK_PYTHON) scripts/pad_order.py $(CHECKS)/pad_swap.odb,$(CHECKS)/bad_pad_order.txt,south: position 5: din_data\[4\])

# Above the window with 40% more cells on the placed chip, below it with
# 4% fewer on the latest one
physical-bad-utilization:
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) tests/scripts/grow_cells.py $(CHECK_PLACED_DB) $(CHECKS)/grown_cells.odb 40
	$(call expect_miss,$(CHECK_PYTHON) scripts/utilization.py $(CHECKS)/grown_cells.odb $(CHECK_EQ_DB),$(CHECKS)/bad_utilization.txt,utilization: FAIL .[0-9.]+ % against [0-9.]+ %. above)
	$(CHECK_PYTHON) tests/scripts/shrink_cells.py $(CHECK_TOP_DB) $(CHECKS)/shrunk_cells.odb 4
	$(call expect_miss,$(CHECK_PYTHON) scripts/utilization.py $(CHECKS)/shrunk_cells.odb $(CHECK_EQ_DB),$(CHECKS)/bad_utilization_low.txt,utilization: FAIL .[0-9.]+ % against [0-9.]+ %. below)

physical-bad-current-density:
	mkdir -p $(CHECKS)
	$(eq_core_power)
	$(CHECK_PYTHON) tests/scripts/thin_straps.py $(CHECK_PLACED_DB) $(CHECKS)/thin_straps.odb 0.25
	$(call expect_miss,$(CHECK_STA) scripts/current_density.py $(CHECKS)/thin_straps.odb --level chip \
	  --work $(CHECKS)/current_density_thin --instance-power u_eq_core=$(CHECKS)/eq_core_power.txt,$(CHECKS)/bad_current_density.txt,VDD TopMetal2 at)

# Ideal clocks on the placed chip, then one output register clocked late
# on a tree: the flow's once it exists, else a trial tree
CHECK_TREE_DB ?= $(or $(CHECK_CLOCK_DB),$(CHECKS)/trial_cts.odb)
physical-bad-clock-skew:
	mkdir -p $(CHECKS)
	$(if $(filter $(CHECKS)/trial_cts.odb,$(CHECK_TREE_DB)),$(trial_tree))
	$(call expect_miss,$(CHECK_STA) scripts/clock_skew.py $(CHECK_PLACED_DB) --corner slow,$(CHECKS)/bad_clock_ideal.txt,no clock tree at)
	$(CHECK_PYTHON) tests/scripts/delay_clock_pin.py $(CHECK_TREE_DB) $(CHECKS)/late_clock.odb
	$(call expect_miss,$(CHECK_STA) scripts/clock_skew.py $(CHECKS)/late_clock.odb --corner slow,$(CHECKS)/bad_clock_late.txt,output-bus spread [0-9.]+ ns over)

# --------------------------------------------------------------------------
# Inputs of the bad cases
# --------------------------------------------------------------------------

# The flow's databases are read, never made, from here: these steps run
# when their output is older than its input.
define eq_core_power
	if [ ! $(CHECKS)/eq_core_power.txt -nt $(CHECK_EQ_DB) ]; then \
	  $(CHECK_STA) scripts/current_density.py $(CHECK_EQ_DB) --level eq_core \
	    --work $(CHECKS)/current_density_eq_core --power-out $(CHECKS)/eq_core_power.txt \
	    > $(CHECKS)/current_density_eq_core.txt 2>&1 || { tail -5 $(CHECKS)/current_density_eq_core.txt; exit 1; }; \
	fi
endef

define trial_tree
	if [ ! $(CHECKS)/trial_cts.odb -nt $(CHECK_PLACED_DB) ]; then \
	  STAGE_IN=$(CHECK_PLACED_DB) STAGE_OUT=$(CHECKS)/trial_cts.odb SDC=flow/constraints/jibe_dem_func.sdc \
	    EQ_CORE_VIEWS=build/eq_core/views/ CORNERS=slow \
	    openroad -no_init -threads $(CHECK_THREADS) -exit tests/scripts/trial_tree.tcl \
	    > $(CHECKS)/trial_cts.log 2>&1 || { tail -20 $(CHECKS)/trial_cts.log; rm -f $(CHECKS)/trial_cts.odb; exit 1; }; \
	fi
endef

.PHONY: physical-trial-tree
physical-trial-tree:
	mkdir -p $(CHECKS)
	$(trial_tree)
