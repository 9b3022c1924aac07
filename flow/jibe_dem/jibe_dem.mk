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
JIBE_DEM_SHIFT_SDC ?= flow/constraints/jibe_dem_shift.sdc

# eq_core enters as its abstract and per-corner Liberty
EQ_CORE_LEF   ?= build/eq_core/views/eq_core.lef
EQ_CORE_VIEWS ?= $(dir $(EQ_CORE_LEF))

JD_COMMON   := $(JD_FLOW)/settings.tcl $(JD_FLOW)/load.tcl $(COMMON)
# The detailed route has a thread count of its own, pinned like the others
JD_ROUTE_THREADS ?= $(JD_THREADS)

.PHONY: jibe_dem-synth jibe_dem-floorplan jibe_dem-place jibe_dem-check jibe_dem-cts jibe_dem-grt jibe_dem-route jibe_dem-eco jibe_dem-clocks jibe_dem-final jibe_dem-gds
jibe_dem-synth:     $(JD)/1_synth.v
jibe_dem-floorplan: $(JD)/2_3_pdn.odb
jibe_dem-place:     $(JD)/3_2_detail_place.odb $(JD)/3_2_detail_place.png
jibe_dem-cts:       $(JD)/4_2_shift.odb
jibe_dem-grt:       $(JD)/5_1_grt.odb
jibe_dem-route:     $(JD)/5_2_route.odb
jibe_dem-eco:       $(JD)/5_3_eco.odb
jibe_dem-clocks:    $(JD)/5_4_clocks.odb
jibe_dem-final:     $(JD)/6_final.odb
jibe_dem-gds:       $(JD)/6_final.gds
# The tree and repair grow the top's placed area by about 24% since run
# R18 (575,676 um2 placed, 708,235 after the shift hold repair, and about
# 8,000 more to routing); R07's 33% came with hold repair at global route
jibe_dem-check:     $(JD)/3_2_detail_place.odb
	openroad -no_init -python -exit scripts/check_floorplan.py $< $(JD_FLOW)/settings.tcl \
	  --tree-repair-growth 0.24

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
	@$(STAMP) $@ $< $(JD_FLOW)/detail_place.tcl $(JD_FLOW)/scan.tcl flow/scan/stitch.tcl $(JD_COMMON) $(JD_FLOW)/flow_paths.tcl $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)

$(JD)/4_1_cts.sha: $(JD)/3_2_detail_place.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/cts.tcl $(JD_FLOW)/clock_sinks.tcl $(JD_COMMON) $(JD_FLOW)/flow_paths.tcl $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
$(JD)/4_2_shift.sha: $(JD)/4_1_cts.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/shift_hold.tcl $(JD_COMMON) $(JIBE_DEM_SHIFT_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
$(JD)/5_1_grt.sha: $(JD)/4_2_shift.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/grt.tcl $(JD_COMMON) $(JD_FLOW)/flow_paths.tcl $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
$(JD)/5_2_route.sha: $(JD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/route.tcl $(JD_COMMON) $(JD_FLOW)/flow_paths.tcl $(JIBE_DEM_SDC)
$(JD)/5_3_eco.sha: $(JD)/5_2_route.odb FORCE
	@$(STAMP) $@ $< $(JD_ECO_INPUTS) -- rounds $(JD_ECO_ROUNDS)
$(JD)/5_4_clocks.sha: $(JD)/5_3_eco.odb FORCE
	@$(STAMP) $@ $< $(JD_CLOCK_INPUTS)
$(JD)/6_final.sha: $(JD)/5_4_clocks.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/final.tcl $(JD_COMMON) $(JD_FLOW)/flow_paths.tcl $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)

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
	{ time STAGE_IN=$(2) STAGE_OUT=$$@ SDC=$(if $(filter shift,$(5)),$(JIBE_DEM_SHIFT_SDC),$(JIBE_DEM_SDC)) \
	  SHIFT_SDC=$(JIBE_DEM_SHIFT_SDC) ECO_MODE=$(5) EQ_CORE_LEF=$(EQ_CORE_LEF) \
	  EQ_CORE_VIEWS=$(EQ_CORE_VIEWS) REPORTS=$(JD)/reports SPEF=$(6) ECO_EDIT=$(7) \
	  openroad -no_init -threads $(or $(4),$(JD_THREADS)) -exit $(JD_FLOW)/$(3).tcl; } > $(JD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(JD)/logs/$(1).log; rm -f $$@; exit 1; }
endef
$(eval $(call jd_stage,2_1_floorplan,$(JD)/1_synth.v,floorplan))
$(eval $(call jd_stage,2_2_macros,$(JD)/2_1_floorplan.odb,macros))
$(eval $(call jd_stage,2_3_pdn,$(JD)/2_2_macros.odb,pdn))
$(eval $(call jd_stage,3_1_global_place,$(JD)/2_3_pdn.odb,global_place))
$(eval $(call jd_stage,3_2_detail_place,$(JD)/3_1_global_place.odb,detail_place))
$(eval $(call jd_stage,4_1_cts,$(JD)/3_2_detail_place.odb,cts))
$(eval $(call jd_stage,4_2_shift,$(JD)/4_1_cts.odb,shift_hold))
$(eval $(call jd_stage,5_1_grt,$(JD)/4_2_shift.odb,grt))
$(eval $(call jd_stage,5_2_route,$(JD)/5_1_grt.odb,route,$(JD_ROUTE_THREADS)))
$(eval $(call jd_stage,6_final,$(JD)/5_4_clocks.odb,final))

# ECO rounds on the routed chip (eco_rounds.sh), each mode in its own
# session on a fresh extraction, until a round changes nothing. Run R20
# needed seven hand-numbered rounds: its functional rounds changed 292,
# 61, 12, 5 and 7 cells, and rounds five to seven mended what the rounds
# before had added and timed without wire. The limit of six rounds leaves
# two over that count. A round that still changes cells at the limit has
# timed them without wire, so its database goes on only if the final check
# on its extraction (sign-off's way, one corner a session) finds no
# negative slack and no slew or capacitance pin over its limit; else the
# stage stops with no database.
JD_ECO_ROUNDS ?= 6
JD_ECO_INPUTS := $(addprefix $(JD_FLOW)/,eco_rounds.sh eco.tcl extract.tcl electrical.tcl clock_pins.tcl flow_paths.tcl) \
  $(JD_COMMON) $(JIBE_DEM_SDC) $(JIBE_DEM_SHIFT_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
$(JD)/5_3_eco.odb: $(JD)/5_3_eco.sha
	mkdir -p $(JD)/logs $(JD)/reports
	{ time SDC=$(JIBE_DEM_SDC) SHIFT_SDC=$(JIBE_DEM_SHIFT_SDC) EQ_CORE_LEF=$(EQ_CORE_LEF) \
	  EQ_CORE_VIEWS=$(EQ_CORE_VIEWS) REPORTS=$(JD)/reports LOGS=$(JD)/logs \
	  THREADS=$(JD_THREADS) ROUTE_THREADS=$(JD_ROUTE_THREADS) \
	  bash $(JD_FLOW)/eco_rounds.sh $(JD)/5_2_route.odb $@ $(JD_ECO_ROUNDS); } > $(JD)/logs/5_3_eco.log 2>&1 \
	  || { tail -30 $(JD)/logs/5_3_eco.log; rm -f $@; exit 1; }

# Clock pins that the rounds left slow and chain heads that arrive late,
# mended on the converged database with one functional and one shift
# session and a final check one corner at a time
JD_CLOCK_INPUTS := $(addprefix $(JD_FLOW)/,clock_eco.sh clock_fix.tcl eco.tcl extract.tcl electrical.tcl clock_pins.tcl flow_paths.tcl) \
  $(JD_COMMON) $(JIBE_DEM_SDC) $(JIBE_DEM_SHIFT_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
$(JD)/5_4_clocks.odb: $(JD)/5_4_clocks.sha
	mkdir -p $(JD)/logs $(JD)/reports
	{ time SDC=$(JIBE_DEM_SDC) SHIFT_SDC=$(JIBE_DEM_SHIFT_SDC) EQ_CORE_LEF=$(EQ_CORE_LEF) \
	  EQ_CORE_VIEWS=$(EQ_CORE_VIEWS) REPORTS=$(JD)/reports LOGS=$(JD)/logs \
	  THREADS=$(JD_THREADS) ROUTE_THREADS=$(JD_ROUTE_THREADS) \
	  bash $(JD_FLOW)/clock_eco.sh $(JD)/5_3_eco.odb $@; } > $(JD)/logs/5_4_clocks.log 2>&1 \
	  || { tail -30 $(JD)/logs/5_4_clocks.log; rm -f $@; exit 1; }

# Netlist and parasitics come out of the final stage
$(JD)/6_final.v $(JD)/6_final.spef: $(JD)/6_final.odb
	@test -f $@

# GDS: the routed DEF with the cells', pads', SRAMs' and eq_core's layouts,
# inside the seal ring. The kit's SRAM layouts hold eight subcells that are
# empty as shipped (RM_IHPSG13_1P_BITKIT_16x2_TAP and the like), which the
# merge would otherwise count as errors.
JD_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/sg13g2_io.lef \
  $(KIT_LEF)/bondpad_70x70.lef $(KIT_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $(KIT_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(EQ_CORE_LEF)
JD_GDS  := $(KIT_GDS)/sg13g2_stdcell.gds $(KIT_GDS)/sg13g2_io.gds $(KIT_GDS)/bondpad_70x70.gds \
  $(KIT_GDS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $(KIT_GDS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds \
  build/eq_core/6_final.gds
$(JD)/6_merged.gds: $(JD)/6_final.odb build/eq_core/6_final.gds flow/common/gds.sh flow/common/sealring.sh
	bash flow/common/sealring.sh $(JD)/6_final.odb $(JD)/sealring.gds > $(JD)/logs/6_sealring.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' \
	  bash flow/common/gds.sh jibe_dem $(JD) "$(JD_LEFS)" "$(JD_GDS)" $(JD)/sealring.gds $@ \
	  > $(JD)/logs/6_gds.log 2>&1 || { tail -30 $(JD)/logs/6_gds.log; rm -f $@; exit 1; }

# Activ, GatPoly and metal fill inside the seal ring, held to the kit's
# density limits
$(JD)/6_final.gds: $(JD)/6_merged.gds flow/common/fill.sh flow/common/fill.py flow/common/density.py
	bash flow/common/fill.sh $< $@ > $(JD)/logs/6_fill.log 2>&1 \
	  || { tail -30 $(JD)/logs/6_fill.log; rm -f $@; exit 1; }

# Placement picture
$(JD)/3_2_detail_place.png: $(JD)/3_2_detail_place.odb flow/common/image.py
	openroad -no_init -python -exit flow/common/image.py $< $@
