# ==========================================================================
# clock_pairs.tcl : every pair of unrelated clocks bounded both ways
# ==========================================================================

# Reads the functional constraints on a netlist with one path each way
# between clk, din_clk and spi_sck. Each path must take its required time
# from a max_delay of at most one core period, and none may have a hold
# check. Usage: sta -exit clock_pairs.tcl with SDC set in the environment.
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_verilog [file dirname [info script]]/jibe_dem.v
link_design jibe_dem
read_sdc $::env(SDC)

set clocks {clk din_clk spi_sck}
set failures 0
set checked 0
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    # The report's body is run in another scope, so the names go in as text
    with_output_to_variable setup \
      "report_checks -path_delay max -from {[get_clocks $from]} -to {[get_clocks $to]} -format full -digits 3"
    if {[string match "*No paths found*" $setup] || ![regexp {slack} $setup]} {
      puts "FAIL  $from to $to: no path in the fixture"
      incr failures
      continue
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+max_delay\s*$} $setup -> bound]} {
      puts "FAIL  $from to $to: required time from a clock edge, no max_delay"
      incr failures
    } elseif {$bound > [get_property [get_clocks clk] period] + 0.0005} {
      puts "FAIL  $from to $to: max_delay $bound ns is longer than one core period"
      incr failures
    } else {
      puts "pass  $from to $to: max_delay $bound ns"
    }
    with_output_to_variable hold \
      "report_checks -path_delay min -from {[get_clocks $from]} -to {[get_clocks $to]} -format end"
    if {![string match "*No paths found*" $hold]} {
      puts "FAIL  $from to $to: a hold check is timed"
      incr failures
    }
    incr checked
  }
}
if {$checked != 6 || $failures} {
  puts "CLOCK PAIRS FAIL: $failures failures over $checked pairs"
  exit 1
}
puts "CLOCK PAIRS PASS: 6 pairs"
