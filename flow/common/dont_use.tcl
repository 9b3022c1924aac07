# ==========================================================================
# dont_use.tcl : cells that repair never picks
# ==========================================================================

# Clock gates come only from the wrapper, pads only from their wrappers
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_IOPad*}]
