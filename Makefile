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

.PHONY: eq_core-synth eq_core-floorplan eq_core-place eq_core-views
eq_core-synth:     $(EQ)/1_synth.v
eq_core-floorplan: $(EQ)/3_pdn.odb
eq_core-place:     $(EQ)/5_place.odb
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
	@$(STAMP) $@ $< flow/eq_core/detail_place.tcl $(COMMON) $(EQ_SDC)
$(EQ)/views.sha: $(EQ)/5_place.odb FORCE
	@$(STAMP) $@ $< flow/eq_core/views.tcl $(COMMON) $(EQ_SDC)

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

# Views, each corner in its own session
$(EQ)/views/eq_core.lef: $(EQ)/views.sha
	mkdir -p $(EQ)/views $(EQ)/logs
	for corner in fast typ slow; do \
	  CORNERS=$$corner STAGE_IN=$(EQ)/5_place.odb SDC=$(EQ_SDC) VIEWS=$(EQ)/views \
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
# CI
# ==========================================================================

ci:
	bash flow/common/ci.sh
