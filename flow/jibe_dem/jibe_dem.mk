# ==========================================================================
# jibe_dem.mk : chip top stages from synthesis to placement
# ==========================================================================

JD        ?= build/jibe_dem
JD_FLOW   := flow/jibe_dem
JD_ORFS   := $(JD)/orfs
JD_SYNTH  := $(JD_ORFS)/results/ihp-sg13g2/jibe_dem/base
JD_REPORT := $(JD_ORFS)/reports/ihp-sg13g2/jibe_dem/base
JD_THREADS ?= $(NUM_CORES)

JIBE_DEM_RTL ?= $(if $(wildcard designs/jibe_dem.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/jibe_dem.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
JIBE_DEM_SDC ?= flow/constraints/jibe_dem_func.sdc

# eq_core enters as its abstract and per-corner Liberty
EQ_CORE_LEF   ?= build/eq_core/views/eq_core.lef
EQ_CORE_VIEWS ?= $(dir $(EQ_CORE_LEF))

JD_COMMON   := $(JD_FLOW)/settings.tcl $(JD_FLOW)/load.tcl $(COMMON)
JD_OPENROAD := openroad -no_init -threads $(JD_THREADS) -exit

.PHONY: jibe_dem-synth jibe_dem-floorplan jibe_dem-place jibe_dem-check
jibe_dem-synth:     $(JD)/1_synth.v
jibe_dem-floorplan: $(JD)/2_3_pdn.odb
jibe_dem-place:     $(JD)/3_2_detail_place.odb $(JD)/3_2_detail_place.png
# Scan flops are in from the floorplan on, and the chains are stitched
# after placement, a stage that follows this one: chains stays open.
jibe_dem-check:     $(JD)/3_2_detail_place.odb
	openroad -no_init -python -exit scripts/check_floorplan.py $< $(JD_FLOW)/settings.tcl --open chains

# Stamps: each is rewritten only when the content of its inputs changes
$(JD)/1_synth.sha: FORCE
	@$(STAMP) $@ $(JIBE_DEM_RTL) $(JD_FLOW)/config.mk $(JD_FLOW)/black_box.py
$(JD)/2_1_floorplan.sha: $(JD)/1_synth.v $(EQ_CORE_LEF) FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/floorplan.tcl $(JD_COMMON) $(EQ_CORE_LEF) $(JIBE_DEM_SDC)
$(JD)/2_2_macros.sha: $(JD)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/macros.tcl $(JD_COMMON)
$(JD)/2_3_pdn.sha: $(JD)/2_2_macros.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/pdn.tcl $(JD_COMMON)
$(JD)/3_1_global_place.sha: $(JD)/2_3_pdn.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/global_place.tcl $(JD_COMMON) $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
$(JD)/3_2_detail_place.sha: $(JD)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/detail_place.tcl $(JD_COMMON) $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)

# Synthesis by ORFS, hierarchy kept, at the slow corner
$(JD)/1_synth.v: $(JD)/1_synth.sha
	rm -rf $(JD_ORFS) && mkdir -p $(JD)/logs
	time $(MAKE) -C $(FLOW_HOME) $(PROJECT_ROOT)/$(JD_SYNTH)/1_2_yosys.v \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/$(JD_FLOW)/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(JD_ORFS) \
	  JIBE_DEM_RTL="$(addprefix $(PROJECT_ROOT)/,$(JIBE_DEM_RTL))" \
	  JIBE_DEM_SDC=$(PROJECT_ROOT)/$(JIBE_DEM_SDC) \
	  NUM_CORES=$(JD_THREADS) > $(JD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(JD)/logs/1_synth.log; exit 1; }
	python3 $(JD_FLOW)/black_box.py $(JD_SYNTH)/1_2_yosys.v $@
	cp $(JD_REPORT)/synth_stat.txt $(JD)/1_synth.stat.txt

# Own stages on OpenROAD, one session each
define jd_stage
$(JD)/$(1).odb: $(JD)/$(1).sha
	mkdir -p $(JD)/logs $(JD)/reports
	{ time STAGE_IN=$(2) STAGE_OUT=$$@ SDC=$(JIBE_DEM_SDC) EQ_CORE_LEF=$(EQ_CORE_LEF) \
	  EQ_CORE_VIEWS=$(EQ_CORE_VIEWS) REPORTS=$(JD)/reports \
	  $(JD_OPENROAD) $(JD_FLOW)/$(3).tcl; } > $(JD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(JD)/logs/$(1).log; rm -f $$@; exit 1; }
endef
$(eval $(call jd_stage,2_1_floorplan,$(JD)/1_synth.v,floorplan))
$(eval $(call jd_stage,2_2_macros,$(JD)/2_1_floorplan.odb,macros))
$(eval $(call jd_stage,2_3_pdn,$(JD)/2_2_macros.odb,pdn))
$(eval $(call jd_stage,3_1_global_place,$(JD)/2_3_pdn.odb,global_place))
$(eval $(call jd_stage,3_2_detail_place,$(JD)/3_1_global_place.odb,detail_place))

# Placement picture
$(JD)/3_2_detail_place.png: $(JD)/3_2_detail_place.odb flow/common/image.py
	openroad -no_init -python -exit flow/common/image.py $< $@
