# ==========================================================================
# config.mk : ORFS synthesis settings of the chip top
# ==========================================================================

export DESIGN_NAME     = jibe_dem
export DESIGN_NICKNAME = jibe_dem
export PLATFORM        = ihp-sg13g2

# Sources
export VERILOG_FILES      = $(JIBE_DEM_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(JIBE_DEM_SDC)

# eq_core is hardened apart and joins the top as a macro
export SYNTH_BLACKBOXES = eq_core

# Kit SRAMs and pad cells, read as black boxes
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Map at the slow corner, where timing binds
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# The speed script gave slow logic on this kit, so map with the area script,
# which ABC runs for delay against the clock below.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 11764

# Every unit keeps its module, so that cells and area count per unit and
# the bank ports can be found by instance path.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Pads are never buffers, and the ports drive pads alone
export DONT_USE_CELLS   += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# The carrier position tables are ROMs of up to 18,432 bits, mapped to logic
export SYNTH_MEMORY_MAX_BITS = 20000
