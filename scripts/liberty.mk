# ==========================================================================
# liberty.mk : flat timing on two standard-cell Liberty revisions
# ==========================================================================

# make -j 2 liberty-compare LIBERTY_BUILD=build LIBERTY_OUT=build/liberty
# LIBERTY_BUILD holds both levels' 6_final.v and the sign-off folder's SPEF.

LIBERTY_BUILD    ?= build
LIBERTY_OUT      ?= $(LIBERTY_BUILD)/liberty
LIBERTY_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIBERTY_KIT      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
LIBERTY_SESSIONS := slow/func/setup slow/shift/setup fast/func/hold fast/shift/hold
LIBERTY_STA      := sta -no_init -no_splash -threads 1 -exit

liberty_corner_slow := slow_1p08V_125C
liberty_corner_fast := fast_1p32V_m40C
liberty_spef = $(LIBERTY_BUILD)/signoff/$(1)/parasitics/$(liberty_corner_$(2)).spef

.PHONY: liberty-compare

# --------------------------------------------------------------------------
# One session for each library, corner, mode and check
# --------------------------------------------------------------------------

# $(1) library label, $(2) its folder, $(3) corner, $(4) mode, $(5) check,
# $(6) paths of the other library to time pin by pin, if any
define liberty_session
$(LIBERTY_OUT)/$(1)/$(3)/$(4)/$(5)/session.txt: $(LIBERTY_BUILD)/jibe_dem/6_final.v $(LIBERTY_BUILD)/eq_core/6_final.v \
    $(call liberty_spef,jibe_dem,$(3)) $(call liberty_spef,eq_core,$(3)) \
    scripts/liberty_revision.tcl flow/constraints/jibe_dem_$(4).sdc $(6)
	rm -rf $$(@D) && mkdir -p $$(@D)
	CORNER=$(3) MODE=$(4) CHECK=$(5) REPORTS=$$(@D) CELL_LIBERTY=$(2) $(if $(6),RETIME=$(6)) \
	  SDC=flow/constraints/jibe_dem_$(4).sdc \
	  TOP_NETLIST=$(LIBERTY_BUILD)/jibe_dem/6_final.v BLOCK_NETLIST=$(LIBERTY_BUILD)/eq_core/6_final.v \
	  TOP_SPEF=$(call liberty_spef,jibe_dem,$(3)) BLOCK_SPEF=$(call liberty_spef,eq_core,$(3)) \
	  $(LIBERTY_STA) scripts/liberty_revision.tcl > $$(@D)/session.log 2>&1 \
	  || { tail -20 $$(@D)/session.log; rm -f $$@; exit 1; }
	test "$$$$(tail -1 $$@)" = "SESSION DONE" || { tail -20 $$(@D)/session.log; rm -f $$@; exit 1; }
endef

# The kit's worst paths are timed again, pin by pin, on the platform's
# Liberty, so that a change of slack can be booked to the cells of one path.
LIBERTY_RETIME ?= 100
liberty_word = $(word $(2),$(subst /, ,$(1)))
liberty_kit_rule = $(call liberty_session,kit,$(LIBERTY_KIT),$(call liberty_word,$(1),1),$(call liberty_word,$(1),2),$(call liberty_word,$(1),3))
liberty_platform_rule = $(call liberty_session,platform,$(LIBERTY_PLATFORM),$(call liberty_word,$(1),1),$(call liberty_word,$(1),2),$(call liberty_word,$(1),3),$(LIBERTY_OUT)/kit/$(1)/through.txt)
$(foreach session,$(LIBERTY_SESSIONS),$(eval $(call liberty_kit_rule,$(session))))
$(foreach session,$(LIBERTY_SESSIONS),$(eval $(call liberty_platform_rule,$(session))))

$(LIBERTY_OUT)/kit/%/through.txt: $(LIBERTY_OUT)/kit/%/session.txt scripts/liberty_revision.py
	python3 scripts/liberty_revision.py through $(@D) $(LIBERTY_RETIME) > $@ || { rm -f $@; exit 1; }

# --------------------------------------------------------------------------
# Cell changes and the slack table
# --------------------------------------------------------------------------

liberty_sessions := $(foreach library,platform kit,$(foreach session,$(LIBERTY_SESSIONS),$(LIBERTY_OUT)/$(library)/$(session)/session.txt))

liberty-compare: $(liberty_sessions) scripts/liberty_revision.py
	$(foreach corner,slow fast,python3 scripts/liberty_revision.py cells \
	  $(LIBERTY_PLATFORM)/sg13g2_stdcell_$(liberty_corner_$(corner)).lib $(LIBERTY_KIT)/sg13g2_stdcell_$(liberty_corner_$(corner)).lib \
	  $(LIBERTY_BUILD)/jibe_dem/6_final.v $(LIBERTY_BUILD)/eq_core/6_final.v \
	  > $(LIBERTY_OUT)/cells_$(corner).txt 2>&1 || { cat $(LIBERTY_OUT)/cells_$(corner).txt; exit 1; };)
	python3 scripts/liberty_revision.py slack $(LIBERTY_OUT) platform kit $(LIBERTY_SESSIONS) \
	  > $(LIBERTY_OUT)/slack.txt 2>&1 || { cat $(LIBERTY_OUT)/slack.txt; exit 1; }
	cat $(LIBERTY_OUT)/cells_slow.txt $(LIBERTY_OUT)/slack.txt
