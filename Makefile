# ==========================================================================
# Makefile : Jibe-DEM flow, views, sign-off and CI
# ==========================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_ROOT := $(CURDIR)
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
NUM_CORES    ?= 4
OPENROAD     := openroad -no_init -threads $(NUM_CORES) -exit
STAMP        := flow/common/stamp.sh
COMMON       := $(wildcard flow/common/*.tcl)
export FLOW_HOME PDK_ROOT

.PHONY: all ci FORCE
all: eq_core-views

# ==========================================================================
# eq_core partition
# ==========================================================================

EQ       := build/eq_core
EQ_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/eq_core.json"))["files"]))')
EQ_SDC   := flow/constraints/eq_core_func.sdc
EQ_ORFS  := $(EQ)/orfs
EQ_SYNTH := $(EQ_ORFS)/results/ihp-sg13g2/eq_core/base

.PHONY: eq_core-synth eq_core-floorplan eq_core-place eq_core-cts eq_core-route eq_core-final eq_core-gds eq_core-views
eq_core-synth:     $(EQ)/1_synth.v
eq_core-floorplan: $(EQ)/3_pdn.odb
eq_core-place:     $(EQ)/5_place.odb
eq_core-cts:       $(EQ)/6_1_cts.odb
eq_core-route:     $(EQ)/6_2_route.odb
eq_core-final:     $(EQ)/6_final.odb
eq_core-gds:       $(EQ)/6_final.gds
eq_core-views:     $(EQ)/views/eq_core.lef

# Stamps: each is rewritten only when the content of its inputs changes
$(EQ)/1_synth.sha: FORCE
	@$(STAMP) $@ $(EQ_RTL) flow/eq_core/config.mk $(EQ_SDC)
$(EQ)/2_floorplan.sha: $(EQ)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/eq_core/floorplan.tcl $(COMMON) $(EQ_SDC)
$(EQ)/3_pdn.sha: $(EQ)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/eq_core/pdn.tcl $(COMMON)
$(EQ)/4_global_place.sha: $(EQ)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/eq_core/global_place.tcl $(COMMON) $(EQ_SDC)
$(EQ)/5_place.sha: $(EQ)/4_global_place.odb FORCE
	@$(STAMP) $@ $< flow/eq_core/detail_place.tcl flow/scan/stitch.tcl $(COMMON) $(EQ_SDC)
$(EQ)/6_1_cts.sha: $(EQ)/5_place.odb FORCE
	@$(STAMP) $@ $< flow/eq_core/cts.tcl $(COMMON) $(EQ_SDC)
$(EQ)/6_2_route.sha: $(EQ)/6_1_cts.odb FORCE
	@$(STAMP) $@ $< flow/eq_core/route.tcl $(COMMON) $(EQ_SDC)
$(EQ)/6_final.sha: $(EQ)/6_2_route.odb FORCE
	@$(STAMP) $@ $< flow/eq_core/final.tcl $(COMMON) $(EQ_SDC)
# Views come from the final database; CI, which stops at placement, takes
# them from 5_place
EQ_VIEWS_FROM ?= 6_final
$(EQ)/views.sha: $(EQ)/$(EQ_VIEWS_FROM).odb FORCE
	@$(STAMP) $@ $< flow/eq_core/views.tcl flow/eq_core/abstract.py $(COMMON) $(EQ_SDC)

# Synthesis by ORFS, at the slow corner
$(EQ)/1_synth.v: $(EQ)/1_synth.sha
	rm -rf $(EQ_ORFS) && mkdir -p $(EQ)/logs
	$(MAKE) -C $(FLOW_HOME) synth \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/eq_core/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(EQ_ORFS) \
	  PROJECT_ROOT=$(PROJECT_ROOT) \
	  EQ_CORE_RTL="$(addprefix $(PROJECT_ROOT)/,$(EQ_RTL))" \
	  NUM_CORES=$(NUM_CORES) > $(EQ)/logs/1_synth.log 2>&1
	cp $(EQ_SYNTH)/1_2_yosys.v $@
	cp $(EQ_ORFS)/reports/ihp-sg13g2/eq_core/base/synth_stat.txt $(EQ)/1_synth.stat.txt

# Own stages on OpenROAD, one session each
define stage
$(EQ)/$(1).odb: $(EQ)/$(1).sha
	mkdir -p $(EQ)/logs
	{ time STAGE_IN=$(2) STAGE_OUT=$$@ SDC=$(EQ_SDC) \
	  $(OPENROAD) flow/eq_core/$(3).tcl; } > $(EQ)/logs/$(1).log 2>&1 \
	  || { tail -30 $(EQ)/logs/$(1).log; rm -f $$@; exit 1; }
endef
$(eval $(call stage,2_floorplan,$(EQ)/1_synth.v,floorplan))
$(eval $(call stage,3_pdn,$(EQ)/2_floorplan.odb,pdn))
$(eval $(call stage,4_global_place,$(EQ)/3_pdn.odb,global_place))
$(eval $(call stage,5_place,$(EQ)/4_global_place.odb,detail_place))
$(eval $(call stage,6_1_cts,$(EQ)/5_place.odb,cts))
$(eval $(call stage,6_2_route,$(EQ)/6_1_cts.odb,route))
$(eval $(call stage,6_final,$(EQ)/6_2_route.odb,final))

# Netlist and parasitics come out of the final stage
$(EQ)/6_final.v $(EQ)/6_final.spef: $(EQ)/6_final.odb
	@test -f $@

# GDS: the routed DEF streamed with the cells' layouts
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
$(EQ)/6_final.gds: $(EQ)/6_final.odb flow/common/gds.sh
	bash flow/common/gds.sh eq_core $(EQ) "$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef" \
	  "$(KIT_GDS)/sg13g2_stdcell.gds" > $(EQ)/logs/6_gds.log 2>&1 \
	  || { tail -30 $(EQ)/logs/6_gds.log; rm -f $@; exit 1; }

# Views, each corner in its own session
$(EQ)/views/eq_core.lef: $(EQ)/views.sha
	mkdir -p $(EQ)/views $(EQ)/logs
	for corner in fast typ slow; do \
	  CORNERS=$$corner STAGE_IN=$(EQ)/$(EQ_VIEWS_FROM).odb SDC=$(EQ_SDC) VIEWS=$(EQ)/views \
	    $(OPENROAD) flow/eq_core/views.tcl > $(EQ)/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(EQ)/logs/views_$$corner.log; exit 1; }; \
	done

# Placement picture
.PHONY: eq_core-image
eq_core-image: $(EQ)/5_place.png
$(EQ)/5_place.png: $(EQ)/5_place.odb flow/common/image.py
	openroad -no_init -python -exit flow/common/image.py $< $@

# ==========================================================================
# jibe_dem top
# ==========================================================================

include flow/jibe_dem/jibe_dem.mk

# ==========================================================================
# The project's own checks
# ==========================================================================

include scripts/physical.mk
include scripts/flat.mk
include scripts/liberty.mk
include scripts/simulation.mk

# Every check writes under build/ only: the checkout's state before and
# after must be the same, ignored files included
FLAT_JOBS ?= 3
checkout_state = { git status --porcelain --ignored --untracked-files=all | grep -v '^!! build/' || true; git diff HEAD | sha256sum; }
.PHONY: own-checks
own-checks:
	mkdir -p build && $(checkout_state) > build/own_checks.before
	$(MAKE) physical CHECK_TOP_DB=$(JD)/6_final.odb CHECK_EQ_DB=$(EQ)/6_final.odb CHECK_CLOCK_DB=$(JD)/6_final.odb
	$(MAKE) -j $(FLAT_JOBS) flat-timing FLAT_PARASITICS=signoff
	$(MAKE) io-budget FLAT_PARASITICS=signoff
	$(MAKE) sim-checks
	$(checkout_state) | diff build/own_checks.before - \
	  || { echo "own-checks: the checkout changed"; exit 1; }

# ==========================================================================
# Hand-off views
# ==========================================================================

# The views are taken from the final databases in EQ and JD, which this
# target reads and never rebuilds, and the SPEF files from sign-off's run
# on the same databases. RUN names the run that made them (RUN=R18); a
# run that names none is named by its commit (commit-eb9caf2), or 'unnamed'
# outside a git checkout.
HANDOFF         ?= build/handoff
HANDOFF_SIGNOFF ?= $(dir $(JD))signoff
HANDOFF_THREADS ?= $(NUM_CORES)
ifeq ($(origin RUN),undefined)
RUN := $(or $(shell git -C $(PROJECT_ROOT) rev-parse --short HEAD 2>/dev/null | sed 's/^/commit-/'),unnamed)
endif
handoff_corner_fast := fast_1p32V_m40C
handoff_corner_typ  := typ_1p20V_25C
handoff_corner_slow := slow_1p08V_125C
handoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(handoff_corner_$(2)).spef
HANDOFF_INPUTS := $(EQ)/6_final.odb $(EQ)/6_final.gds $(EQ)/views/eq_core.lef \
  $(foreach corner,fast typ slow,$(EQ)/views/eq_core_$(corner).lib) $(EQ)/1_synth.v $(EQ)/6_final.v \
  $(JD)/6_final.odb $(JD)/6_final.gds $(JD)/1_synth.v $(JD)/6_final.v \
  $(foreach level,eq_core jibe_dem,$(foreach corner,fast typ slow,$(call handoff_spef,$(level),$(corner))))
PACKAGE_PYTHON := openroad -no_init -python -exit
HANDOFF_COPY   := python3 scripts/handoff_copy.py
checkout_path   = $(shell realpath -s -m --relative-to=$(PROJECT_ROOT) $(1))

.PHONY: handoff handoff-inputs package-docs
handoff: handoff-inputs
	$(checkout_state) > build/handoff.before
	rm -rf $(HANDOFF)/eq_core $(HANDOFF)/jibe_dem $(HANDOFF)/package $(HANDOFF)/logs $(HANDOFF)/MANIFEST.txt
	mkdir -p $(HANDOFF)/eq_core $(HANDOFF)/jibe_dem $(HANDOFF)/package $(HANDOFF)/logs

# eq_core. GDS, SPEF and synthesized netlist are copied without their
# dates and paths, so that a rerun gives the same bytes.
	$(HANDOFF_COPY) gds $(EQ)/6_final.gds $(HANDOFF)/eq_core/eq_core.gds
	python3 scripts/gds_same.py $(EQ)/6_final.gds $(HANDOFF)/eq_core/eq_core.gds | tail -1
	cp $(EQ)/views/eq_core.lef $(EQ)/views/eq_core_fast.lib $(EQ)/views/eq_core_typ.lib $(EQ)/views/eq_core_slow.lib $(HANDOFF)/eq_core/
	$(HANDOFF_COPY) netlist $(EQ)/1_synth.v $(HANDOFF)/eq_core/eq_core.synth.v
	cp $(EQ)/6_final.v $(HANDOFF)/eq_core/eq_core.v
	$(HANDOFF_COPY) spef $(call handoff_spef,eq_core,fast) $(HANDOFF)/eq_core/eq_core_fast.spef
	$(HANDOFF_COPY) spef $(call handoff_spef,eq_core,typ)  $(HANDOFF)/eq_core/eq_core_typ.spef
	$(HANDOFF_COPY) spef $(call handoff_spef,eq_core,slow) $(HANDOFF)/eq_core/eq_core_slow.spef

# jibe_dem: abstract and Liberty from the routed chip, one corner a session
	$(HANDOFF_COPY) gds $(JD)/6_final.gds $(HANDOFF)/jibe_dem/jibe_dem.gds
	python3 scripts/gds_same.py $(JD)/6_final.gds $(HANDOFF)/jibe_dem/jibe_dem.gds | tail -1
	$(HANDOFF_COPY) netlist $(JD)/1_synth.v $(HANDOFF)/jibe_dem/jibe_dem.synth.v
	cp $(JD)/6_final.v $(HANDOFF)/jibe_dem/jibe_dem.v
	$(HANDOFF_COPY) spef $(call handoff_spef,jibe_dem,fast) $(HANDOFF)/jibe_dem/jibe_dem_fast.spef
	$(HANDOFF_COPY) spef $(call handoff_spef,jibe_dem,typ)  $(HANDOFF)/jibe_dem/jibe_dem_typ.spef
	$(HANDOFF_COPY) spef $(call handoff_spef,jibe_dem,slow) $(HANDOFF)/jibe_dem/jibe_dem_slow.spef
	for corner in fast typ slow; do \
	  CORNERS=$$corner STAGE_IN=$(JD)/6_final.odb SDC=flow/constraints/jibe_dem_func.sdc \
	    SPEF=$(HANDOFF)/jibe_dem/jibe_dem_$$corner.spef EQ_CORE_VIEWS=$(EQ)/views/ VIEWS=$(HANDOFF)/jibe_dem \
	    openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/jibe_dem/views.tcl \
	    > $(HANDOFF)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/views_$$corner.log; exit 1; }; \
	done

# Constraints as plain SDC, each read in a session that cannot see the
# sign-off installation, and three broken files that must fail there
	bash scripts/handoff_sdc.sh $(HANDOFF)
	bash scripts/handoff_sdc.sh $(HANDOFF) bad

# Pad list, bonding diagram and I/O budget table
	$(PACKAGE_PYTHON) scripts/pad_list.py $(JD)/6_final.odb $(HANDOFF)/package/pad_list.rst --run $(RUN) \
	  > $(HANDOFF)/logs/pad_list.log 2>&1 || { cat $(HANDOFF)/logs/pad_list.log; exit 1; }
	$(PACKAGE_PYTHON) scripts/bonding.py $(JD)/6_final.odb $(HANDOFF)/package/bonding.png \
	  > $(HANDOFF)/logs/bonding.log 2>&1 || { cat $(HANDOFF)/logs/bonding.log; exit 1; }
	grep -E '^(longest|largest|crossing|bonding:)' $(HANDOFF)/logs/bonding.log
	cp doc/io_budget.rst $(HANDOFF)/package/

# Manifest, with paths relative to the checkout. Only a tracked file whose
# content differs from the commit counts as a local change.
	commit=$$(git rev-parse --short HEAD); git update-index -q --refresh > /dev/null || true; \
	changed=$$(git diff-index --name-only HEAD -- | paste -sd ' ' -); \
	test -z "$$changed" || commit="$$commit with local changes in $$changed"; \
	{ echo "Jibe-DEM hand-off views, written by make handoff (Makefile)"; \
	  echo "run $(RUN), commit $$commit"; \
	  echo "databases $(call checkout_path,$(EQ)/6_final.odb) and $(call checkout_path,$(JD)/6_final.odb)"; \
	  echo "parasitics $(call checkout_path,$(HANDOFF_SIGNOFF))/LEVEL/parasitics"; \
	  echo; \
	  echo "A rerun on the same databases gives the same bytes, except pad_list.rst, which names"; \
	  echo "its run. GDS files are written with zero dates and each structure's elements in byte"; \
	  echo "order (scripts/gds_same.py finds them equal to the flow's), SPEF files with an empty"; \
	  echo "*DATE, synthesized netlists with src paths from the checkout (rtl/...), and SDC files"; \
	  echo "as plain SDC that sources nothing (scripts/handoff_sdc.tcl). io_budget.rst is the"; \
	  echo "committed table, whose margins make own-checks compares with the run's."; \
	  echo; \
	  printf '%-64s  %10s  %-9s  %s\n' sha256 bytes made path; \
	  cd $(HANDOFF) && find eq_core jibe_dem package -type f | sort | while read -r file; do \
	    case $$file in package/io_budget.rst) made=committed ;; *) made="$(RUN)" ;; esac; \
	    printf '%-64s  %10s  %-9s  %s\n' "$$(sha256sum < $$file | cut -d' ' -f1)" "$$(stat -c %s $$file)" "$$made" "$$file"; \
	  done; \
	} > $(HANDOFF)/MANIFEST.txt.new
	mv $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt
	$(checkout_state) | diff build/handoff.before - \
	  || { echo "handoff: the checkout changed"; exit 1; }

# Every input present, and sign-off's parasitics no older than their layout
handoff-inputs:
	test -n "$(RUN)" || { echo "handoff: name the run, as in RUN=R18"; exit 1; }
	missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; exit $$missing
	for level in eq_core jibe_dem; do \
	  db=$$(test $$level = eq_core && echo $(EQ) || echo $(JD))/6_final.odb; \
	  for spef in $(HANDOFF_SIGNOFF)/$$level/parasitics/*.spef; do \
	    test $$spef -nt $$db || { echo "handoff: $$spef is older than $$db, run sign-off on it first"; exit 1; }; \
	  done; \
	done

# Committed pictures, pad list and I/O budget table, from the final chip.
# The table is the one that make own-checks wrote for the same databases,
# taken as it is, so that no stage is rebuilt here.
package-docs:
	test -n "$(RUN)" || { echo "package-docs: name the run, as in RUN=R18"; exit 1; }
	test $(FLAT)/final/io_budget.rst -nt $(JD)/6_final.odb \
	  || { echo "package-docs: no $(FLAT)/final/io_budget.rst newer than $(JD)/6_final.odb, run make own-checks first"; exit 1; }
	cp $(FLAT)/final/io_budget.rst doc/io_budget.rst
	$(PACKAGE_PYTHON) scripts/pad_list.py $(JD)/6_final.odb doc/pad_list.rst --run $(RUN)
	$(PACKAGE_PYTHON) scripts/bonding.py $(JD)/6_final.odb doc/bonding.png
	$${PYTHON_EXE:-python3} scripts/chip_picture.py $(JD)/6_final.gds doc/chip_layout.png

# ==========================================================================
# Sign-off: both levels to GDS, the command, then the project's own scripts
# ==========================================================================

# eq_core's sign-off runs beside the chip's flow, which only reads its
# views. Both runs record their figures in runs/signoff.csv, and the
# hand-off views come last, from the signed-off databases.
SIGNOFF_JOBS ?= 8
# A release run gives SIGNOFF_FLAGS=--release, which applies the release bars
# (every check, nothing open) and compares the figures with runs/signoff.csv
# instead of recording them.
SIGNOFF_FLAGS ?= --record
.PHONY: signoff signoff-eq_core signoff-jibe_dem
signoff:
	mkdir -p build
	$(MAKE) eq_core-gds eq_core-views
	$(MAKE) signoff-eq_core > build/signoff-eq_core.log 2>&1 & eq_core_run=$$!; \
	  $(MAKE) jibe_dem-gds; status=$$?; \
	  wait $$eq_core_run || { tail -20 build/signoff-eq_core.log; exit 1; }; \
	  tail -3 build/signoff-eq_core.log; exit $$status
	$(MAKE) signoff-jibe_dem
	$(MAKE) own-checks
	$(MAKE) handoff RUN=$(RUN)

signoff-eq_core: $(EQ)/6_final.gds
	signoff run signoff/eq_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/eq_core

signoff-jibe_dem: $(JD)/6_final.gds
	signoff run signoff/jibe_dem.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/jibe_dem

# make signoff from a copy of the checkout with no variable given: its own
# recipe runs with every called make replaced by true, and must call both
# levels' builds and sign-offs, the own checks and the hand-off with a run
# name (tests/scripts/signoff_entry.sh). The fault target restores an empty
# RUN and a recipe that refuses it, and the check must fail there.
.PHONY: signoff-entry signoff-entry-fault
signoff-entry:
	bash tests/scripts/signoff_entry.sh build/signoff_entry

signoff-entry-fault:
	mkdir -p build
	if bash tests/scripts/signoff_entry.sh build/signoff_entry_fault \
	  --patch tests/scripts/signoff_entry_fault.patch > build/signoff_entry_fault.log 2>&1; then \
	  cat build/signoff_entry_fault.log; echo "WRONG signoff-entry passed with an empty RUN"; exit 1; fi
	grep -q '^FAIL  make signoff with no variable exits' build/signoff_entry_fault.log \
	  || { cat build/signoff_entry_fault.log; echo "WRONG signoff-entry failed for another reason"; exit 1; }
	grep '^FAIL' build/signoff_entry_fault.log
	@echo "signoff-entry-fault: PASS"

# ==========================================================================
# CI
# ==========================================================================

ci:
	bash flow/common/ci.sh
