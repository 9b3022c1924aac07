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

.PHONY: jibe_dem-synth jibe_dem-floorplan jibe_dem-place jibe_dem-check jibe_dem-cts jibe_dem-grt jibe_dem-route jibe_dem-eco jibe_dem-final jibe_dem-gds
jibe_dem-synth:     $(JD)/1_synth.v
jibe_dem-floorplan: $(JD)/2_3_pdn.odb
jibe_dem-place:     $(JD)/3_2_detail_place.odb $(JD)/3_2_detail_place.png
jibe_dem-cts:       $(JD)/4_2_shift.odb
jibe_dem-grt:       $(JD)/5_1_grt.odb
jibe_dem-route:     $(JD)/5_2_route.odb
jibe_dem-eco:       $(JD)/5_16_eco.odb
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
# Two ECO rounds, each on a fresh extraction: the first round's new nets
# carry no parasitics in its own session, and the second sees them
$(JD)/5_3_extract.sha: $(JD)/5_2_route.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/extract.tcl $(JD_COMMON)
$(JD)/5_4_eco.sha: $(JD)/5_2_route.odb $(JD)/5_3_extract.spef FORCE
	@$(STAMP) $@ $(JD)/5_2_route.odb $(JD)/5_3_extract.spef $(JD_FLOW)/eco.tcl $(JD_FLOW)/electrical.tcl $(JD_COMMON) $(JD_FLOW)/flow_paths.tcl $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
$(JD)/5_5_extract.sha: $(JD)/5_4_eco.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/extract.tcl $(JD_COMMON)
$(JD)/5_6_eco.sha: $(JD)/5_4_eco.odb $(JD)/5_5_extract.spef FORCE
	@$(STAMP) $@ $(JD)/5_4_eco.odb $(JD)/5_5_extract.spef $(JD_FLOW)/eco.tcl $(JD_FLOW)/electrical.tcl $(JD_COMMON) $(JD_FLOW)/flow_paths.tcl $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
# A third round in the shift constraints, hold alone: rst_n's removal
# paths are repaired only there (flow_paths.tcl), and in run R14 the
# placement-stage repair left them 0.45 ns short at sign-off
$(JD)/5_7_extract.sha: $(JD)/5_6_eco.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/extract.tcl $(JD_COMMON)
$(JD)/5_8_eco.sha: $(JD)/5_6_eco.odb $(JD)/5_7_extract.spef FORCE
	@$(STAMP) $@ $(JD)/5_6_eco.odb $(JD)/5_7_extract.spef $(JD_FLOW)/eco.tcl $(JD_FLOW)/electrical.tcl $(JD_COMMON) $(JIBE_DEM_SHIFT_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
# A fourth round, in the shift constraints with an edit ahead of it: the
# FIFO write side's reset synchronizer takes its reset from the pad
# (reset_branch.tcl), since the trunk's delay chain made its release 0.737 ns
# late in R14
$(JD)/5_9_extract.sha: $(JD)/5_8_eco.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/extract.tcl $(JD_COMMON)
$(JD)/5_10_eco.sha: $(JD)/5_8_eco.odb $(JD)/5_9_extract.spef FORCE
	@$(STAMP) $@ $(JD)/5_8_eco.odb $(JD)/5_9_extract.spef $(JD_FLOW)/eco.tcl $(JD_FLOW)/electrical.tcl $(JD_FLOW)/reset_branch.tcl $(JD_COMMON) $(JIBE_DEM_SHIFT_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
# A fifth round, functional, with an edit ahead of it: a buffer beside each
# register clock pin whose slew on the extraction is over 0.17 ns at slow
# (clock_pins.tcl), since the tree's placement estimate left one at 234.6
# ps at typ in R18. eq_core's views hold their inputs to the edge that they
# were written at (flow/eq_core/views.tcl), so the repair in every
# functional round sizes those drivers, and R17's round for them
# (block_inputs.tcl) is no longer part of the flow.
$(JD)/5_11_extract.sha: $(JD)/5_10_eco.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/extract.tcl $(JD_COMMON)
$(JD)/5_12_eco.sha: $(JD)/5_10_eco.odb $(JD)/5_11_extract.spef FORCE
	@$(STAMP) $@ $(JD)/5_10_eco.odb $(JD)/5_11_extract.spef $(JD_FLOW)/eco.tcl $(JD_FLOW)/electrical.tcl $(JD_FLOW)/clock_pins.tcl $(JD_COMMON) $(JD_FLOW)/flow_paths.tcl $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
# A sixth round, functional, mends the nets that the fifth round's repair
# made and routed unseen: in R18 its repair_design left net14875, a
# sg13g2_buf_1 on 0.59 pF across the centre column, at 3.914 ns of slew at
# the slow corner against the 2.507 ns limit
$(JD)/5_13_extract.sha: $(JD)/5_12_eco.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/extract.tcl $(JD_COMMON)
$(JD)/5_14_eco.sha: $(JD)/5_12_eco.odb $(JD)/5_13_extract.spef FORCE
	@$(STAMP) $@ $(JD)/5_12_eco.odb $(JD)/5_13_extract.spef $(JD_FLOW)/eco.tcl $(JD_FLOW)/electrical.tcl $(JD_COMMON) $(JD_FLOW)/flow_paths.tcl $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
# A seventh and last round sizes cells only (ECO_MODE last with
# last_round.tcl), so that no net goes unseen to sign-off: in R18 the sixth
# round's own fanout buffers left setup into eq_core's car_i[7] at -0.343 ns
$(JD)/5_15_extract.sha: $(JD)/5_14_eco.odb FORCE
	@$(STAMP) $@ $< $(JD_FLOW)/extract.tcl $(JD_COMMON)
$(JD)/5_16_eco.sha: $(JD)/5_14_eco.odb $(JD)/5_15_extract.spef FORCE
	@$(STAMP) $@ $(JD)/5_14_eco.odb $(JD)/5_15_extract.spef $(JD_FLOW)/eco.tcl $(JD_FLOW)/electrical.tcl $(JD_FLOW)/last_round.tcl $(JD_COMMON) $(JD_FLOW)/flow_paths.tcl $(JIBE_DEM_SDC) $(wildcard $(EQ_CORE_VIEWS)*.lib)
$(JD)/6_final.sha: $(JD)/5_16_eco.odb FORCE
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
# The shift pass of eco.tcl (ECO_MODE shift) stays out of the chain: in run
# R12 its detailed route held 983 Metal1 and Metal2 spacing violations
# through every pass after one hold buffer, on a database filled after its
# route (eco.tcl now fills ahead of the route)
$(eval $(call jd_stage,5_4_eco,$(JD)/5_2_route.odb,eco,$(JD_ROUTE_THREADS),func,$(JD)/5_3_extract.spef))
$(eval $(call jd_stage,5_6_eco,$(JD)/5_4_eco.odb,eco,$(JD_ROUTE_THREADS),func,$(JD)/5_5_extract.spef))
$(eval $(call jd_stage,5_8_eco,$(JD)/5_6_eco.odb,eco,$(JD_ROUTE_THREADS),shift,$(JD)/5_7_extract.spef))
$(eval $(call jd_stage,5_10_eco,$(JD)/5_8_eco.odb,eco,$(JD_ROUTE_THREADS),shift,$(JD)/5_9_extract.spef,$(JD_FLOW)/reset_branch.tcl))
$(eval $(call jd_stage,5_12_eco,$(JD)/5_10_eco.odb,eco,$(JD_ROUTE_THREADS),func,$(JD)/5_11_extract.spef,$(JD_FLOW)/clock_pins.tcl))
$(eval $(call jd_stage,5_14_eco,$(JD)/5_12_eco.odb,eco,$(JD_ROUTE_THREADS),func,$(JD)/5_13_extract.spef))
$(eval $(call jd_stage,5_16_eco,$(JD)/5_14_eco.odb,eco,$(JD_ROUTE_THREADS),last,$(JD)/5_15_extract.spef,$(JD_FLOW)/last_round.tcl))
$(eval $(call jd_stage,6_final,$(JD)/5_16_eco.odb,final))

# Parasitics of a routed database for the ECO, in a session of its own
define jd_extract
$(JD)/$(1).spef: $(JD)/$(1).sha
	mkdir -p $(JD)/logs
	{ time STAGE_IN=$(2) STAGE_OUT=$$@ EQ_CORE_LEF=$(EQ_CORE_LEF) EQ_CORE_VIEWS=$(EQ_CORE_VIEWS) CORNERS=typ \
	  openroad -no_init -threads $(JD_THREADS) -exit $(JD_FLOW)/extract.tcl; } > $(JD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(JD)/logs/$(1).log; rm -f $$@; exit 1; }
endef
$(eval $(call jd_extract,5_3_extract,$(JD)/5_2_route.odb))
$(eval $(call jd_extract,5_5_extract,$(JD)/5_4_eco.odb))
$(eval $(call jd_extract,5_7_extract,$(JD)/5_6_eco.odb))
$(eval $(call jd_extract,5_9_extract,$(JD)/5_8_eco.odb))
$(eval $(call jd_extract,5_11_extract,$(JD)/5_10_eco.odb))
$(eval $(call jd_extract,5_13_extract,$(JD)/5_12_eco.odb))
$(eval $(call jd_extract,5_15_extract,$(JD)/5_14_eco.odb))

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
