# ==========================================================================
# tight_clock.sdc : core clock too fast for the case netlist
# ==========================================================================

create_clock -name clk -period 1.0 [get_ports clk]
