# ==========================================================================
# config.mk : ORFS synthesis settings of eq_core
# ==========================================================================

export DESIGN_NAME     = eq_core
export DESIGN_NICKNAME = eq_core
export PLATFORM        = ihp-sg13g2

# Sources, in the order of designs/eq_core.json
export VERILOG_FILES      = $(EQ_CORE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/flow/constraints/eq_core_func.sdc

# Map at the slow corner, where timing binds
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The speed script gave slow logic on this kit, so map with the area script,
# which ABC runs for delay against the clock below.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 11764

# Flat synthesis; the clock gates come from the clock_gate wrapper
export SYNTH_HIERARCHICAL = 0

# Pads are never buffers
export DONT_USE_CELLS += sg13g2_IOPad*
