# ==========================================================================
# flow_paths.tcl : flow-only exceptions for repair
# ==========================================================================

# The flow frees scan_en so that shift paths get hold repair with the
# functional ones. Their setup belongs to the shift mode's 50 ns period,
# and against the 11.8 ns clock the scan_en tree and the half-cycle step
# into the falling-edge flops at a chain's head would only draw futile
# repair. Sign-off reads the SDC alone, with scan_en held.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_pins -hierarchical */SCD]

# With two corners in one session the forwarded clock's latency mixes
# them, slow data against a fast strobe, so repair would chase the output
# bus. It is judged one corner at a time and balanced in ddr_out.
set_false_path -to [get_ports {dout_data[*] dout_valid dout_start}]
