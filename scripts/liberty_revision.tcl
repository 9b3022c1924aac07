# ==========================================================================
# liberty_revision.tcl : flat timing on one standard-cell Liberty revision
# ==========================================================================

# One library, corner, mode and check a session, read as flat_timing.tcl
# reads the design. Only the standard cells' Liberty changes between the
# sessions of a comparison. Pads and SRAMs keep the platform's views.

set corner  $::env(CORNER)
set mode    $::env(MODE)
set check   $::env(CHECK)
set reports $::env(REPORTS)
file mkdir $reports
file delete -force $reports/session.txt

proc need {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

array set delay_of {setup max hold min}
if {![info exists delay_of($check)]} {
  error "CHECK is setup or hold, not $check"
}
set delay $delay_of($check)

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

array set views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $views($corner) cell_view pad_view sram_view

set cell_liberty [need $::env(CELL_LIBERTY)/sg13g2_stdcell_$cell_view.lib]
set channel [open $cell_liberty]
set revision ""
while {[gets $channel line] >= 0} {
  if {[regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)} $line -> revision]} break
  if {[string match "*cell (*" $line]} break
}
close $channel
if {$revision eq ""} {
  error "no revision line in $cell_liberty"
}

read_liberty $cell_liberty
if {[llength [get_lib_cells -quiet */sg13g2_*]] < 50} {
  error "$cell_liberty did not load"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty [need $platform/sg13g2_io_$pad_view.lib]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist} {
  read_liberty [need $platform/${sram}_$sram_view.lib]
}

# --------------------------------------------------------------------------
# Netlists and constraints
# --------------------------------------------------------------------------

set top_netlist   [need $::env(TOP_NETLIST)]
set block_netlist [need $::env(BLOCK_NETLIST)]
read_verilog $block_netlist
read_verilog $top_netlist
link_design jibe_dem

set physical {bondpad_* sg13g2_Corner sg13g2_Filler*}
set unknown {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
  set master [get_property $inst ref_name]
  set known 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {!$known} {
    lappend unknown "[get_full_name $inst] ($master)"
  }
}
if {[llength $unknown]} {
  error "cells without a timing view: [join [lrange $unknown 0 9] {, }]"
}

foreach sdc $::env(SDC) {
  read_sdc [need $sdc]
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The top's sign-off SPEF has the divider |, under which none of the flat
# netlist's escaped names match, so a copy with the divider / is read.
proc read_parasitics {spef args} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $channel
  if {$divider ne "/"} {
    set copy [file join $::reports [file tail $spef]]
    if {[file normalize $copy] eq [file normalize $spef]} {
      error "the reports folder holds the SPEF $spef"
    }
    exec sed {s/^\*DIVIDER .*/*DIVIDER \//} $spef > $copy
    set spef $copy
  }
  read_spef {*}$args $spef
  if {$divider ne "/"} {
    file delete $spef
  }
}

set top_spef   [need $::env(TOP_SPEF)]
set block_spef [need $::env(BLOCK_SPEF)]
read_parasitics $top_spef
read_parasitics $block_spef -path u_eq_core

sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated [llength [lsearch -all -inline -not -regexp [split $text \n] {^\s*$|^Found }]]

# --------------------------------------------------------------------------
# Endpoint slack and worst paths
# --------------------------------------------------------------------------

# Every endpoint's worst slack, one line a path group and endpoint
set channel [open $reports/endpoints.txt w]
set count 0
foreach group [sta::path_group_names] {
  foreach end [find_timing_paths -path_group [list $group] -path_delay $delay \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    puts $channel [format "%s %s %.4f" [string map {" " _} $group] [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
    incr count
  }
}
close $channel
if {$count == 0} {
  error "no timed endpoint"
}

# Paths up to the detail limit, with their clock paths, for the comparison
set detail_slack [expr {[info exists ::env(DETAIL_SLACK)] ? $::env(DETAIL_SLACK) : 1.0}]
set detail_count [expr {[info exists ::env(DETAIL_COUNT)] ? $::env(DETAIL_COUNT) : 2000}]
report_checks -path_delay $delay -group_path_count $detail_count -endpoint_path_count 1 \
  -slack_max $detail_slack -format full_clock_expanded -fields {cap slew input_pin} -digits 4 > $reports/paths.rpt

# Another library's worst paths, pin by pin, so that both libraries time
# exactly the same path. One line a path: endpoint, then its data pins.
proc pin_or_port {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    error "retimed path: $name is not one pin or port"
  }
  return $object
}

set retimed 0
if {[info exists ::env(RETIME)]} {
  set output $reports/retimed.rpt
  close [open $output w]
  set channel [open [need $::env(RETIME)]]
  while {[gets $channel line] >= 0} {
    set names [regexp -all -inline {\S+} $line]
    if {[llength $names] < 2} {
      error "retimed path without pins: $line"
    }
    set through {}
    foreach name [lrange $names 1 end] {
      lappend through -through [pin_or_port $name]
    }
    set marker [open $output a]
    puts $marker "== [lindex $names 0]"
    close $marker
    report_checks -path_delay $delay {*}$through -to [pin_or_port [lindex $names 0]] \
      -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded -fields {cap slew input_pin} -digits 4 >> $output
    incr retimed
  }
  close $channel
}

set channel [open $reports/session.txt w]
puts $channel "revision    $revision"
puts $channel "liberty     $cell_liberty [string range [exec sha256sum $cell_liberty] 0 11]"
foreach {label path} [list netlist $top_netlist netlist $block_netlist spef $top_spef spef $block_spef] {
  puts $channel [format "%-11s %s %s" $label $path [string range [exec sha256sum $path] 0 11]]
}
puts $channel "unannotated $unannotated"
puts $channel "endpoints   $count"
puts $channel "retimed     $retimed"
puts $channel "SESSION DONE"
close $channel
