# ==========================================================================
# flat_timing.tcl : flat timing of jibe_dem with eq_core inside
# ==========================================================================

# One corner and one mode a session. With several corners loaded, a
# generated clock's latency mixes them. With both modes in one session as
# scenes, this OpenSTA dropped the first mode's propagated clocks and every
# port load, so each mode gets its own session as well.

set corner  $::env(CORNER)
set mode    $::env(MODE)
set reports $::env(REPORTS)
file mkdir $reports
set failures {}
set notes    {}

proc need {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

# The views that the sign-off command and the flow read: the platform's
# copies under $FLOW_HOME. The kit's own libs.ref holds a later revision of
# the cells' Liberty (0.1.4 against the platform's 0.1.3) and other SRAM
# and pad views; read from there, R16's flat timing found two paths inside
# eq_core 0.06 and 0.03 ns short that the block's own run, on the
# platform's views, passes by 0.44 ns.
set views_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
array set views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $views($corner) cell_view pad_view sram_view

# The kit characterizes its SRAMs at -55 C for the fast corner
read_liberty [need $views_dir/sg13g2_stdcell_$cell_view.lib]
read_liberty [need $views_dir/sg13g2_io_$pad_view.lib]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist} {
  read_liberty [need $views_dir/${sram}_$sram_view.lib]
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

set top_netlist   [need $::env(TOP_NETLIST)]
set block_netlist [need $::env(BLOCK_NETLIST)]
read_verilog $block_netlist
read_verilog $top_netlist
link_design jibe_dem

# Pad-ring fill, corners and bond pads have no Liberty and no signal. Any
# other cell without a timing view would leave paths out.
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

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Loads come ahead of the parasitics: a load set after read_spef is timed
# wrongly until the SPEF is read again.
foreach sdc $::env(SDC) {
  read_sdc [need $sdc]
}

# Before the tree, clocks stay ideal. The output bus then cannot be judged,
# because its forwarded clock's latency is taken only from a propagated
# master.
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  lappend notes "ideal clocks: the netlist has no clock tree yet, and dout_clk gets no latency"
}

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Sign-off writes the top's SPEF with the divider |, since its flat names
# keep their slashes. Read so, it annotated none of the top's nets: the flat
# netlist's escaped names are matched only under the divider /, as in the
# block's SPEF. A copy with the divider / is read instead.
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
    exec sed {s/^\*DIVIDER .*/*DIVIDER \//} $spef > $copy
    set spef $copy
  }
  read_spef {*}$args $spef
}

set top_spef   [expr {[info exists ::env(TOP_SPEF)]   ? $::env(TOP_SPEF)   : ""}]
set block_spef [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : ""}]
if {$top_spef eq "" && $block_spef eq ""} {
  lappend notes "no SPEF: wires are not counted"
} elseif {$top_spef eq "" || $block_spef eq ""} {
  error "a SPEF for each level, or none"
} else {
  read_parasitics [need $top_spef]
  read_parasitics [need $block_spef] -path u_eq_core
}

# Cells named in ZERO_DELAY are timed as wires, for the cases that must
# fail (make io-budget-undelayed)
if {[info exists ::env(ZERO_DELAY)] && $::env(ZERO_DELAY) ne ""} {
  foreach name $::env(ZERO_DELAY) {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      error "ZERO_DELAY: no cell $name"
    }
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/X] 0.0
    lappend notes "$name timed with zero delay"
  }
}

# A net counts when it has a load. A port's net that reaches only its pad
# cell and bond pad has no wire of its own and is left out, as sign-off does.
set unannotated {}
if {$top_spef ne ""} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      lappend unannotated "$name (driver not found)"
      continue
    }
    if {$net eq "" || $net eq "NULL"} continue
    set pins  [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $pins] + [llength $ports] < 2} continue
    set masters [lsort -unique [lmap pin $pins { get_property [get_cells -of_objects $pin] ref_name }]]
    if {[llength $ports] && [lsearch -not -regexp $masters {^(sg13g2_IOPad|bondpad_)}] < 0} continue
    lappend unannotated [get_full_name $net]
  }
}
set unannotated [lsort -unique $unannotated]
set unannotated_limit [expr {[info exists ::env(UNANNOTATED_LIMIT)] ? $::env(UNANNOTATED_LIMIT) : 0}]
set channel [open $reports/unannotated.txt w]
puts $channel [join $unannotated \n]
close $channel
if {[llength $unannotated] > $unannotated_limit} {
  lappend failures "[llength $unannotated] loaded nets without parasitics, more than $unannotated_limit"
}

# --------------------------------------------------------------------------
# Constraint coverage
# --------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $reports/check_setup.txt
# Endpoints are counted from the listing. A forwarded clock's output port
# carries a clock, not data, and has no check of its own.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set unconstrained 0
set unclocked     0
set section       ""
set channel [open $reports/check_setup.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count section]} {
    if {[string match "unclocked register*" $section]} {
      set unclocked $count
    }
    continue
  }
  set name [string trim $line]
  if {[string match "unconstrained endpoint*" $section] && $name ne ""} {
    if {[lsearch -exact $clock_ports $name] >= 0} {
      lappend notes "$name is a clock source, not an unconstrained endpoint"
    } else {
      incr unconstrained
    }
  }
}
close $channel
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}
if {$unclocked > 0} {
  lappend failures "$unclocked registers without a clock"
}

# --------------------------------------------------------------------------
# Slack by path group
# --------------------------------------------------------------------------

set summary {}
foreach {delay check} {max setup min hold} {
  foreach group [sta::path_group_names] {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    if {[llength $worst] == 0} continue
    set wns [expr {[[lindex $worst 0] slack] * 1e9}]
    set tns 0.0
    set count 0
    foreach end [find_timing_paths -path_group [list $group] -path_delay $delay \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [$end slack] * 1e9}]
      incr count
    }
    lappend summary [format "%-6s %-14s %10.3f %12.3f %7d" $check $group $wns $tns $count]
    if {$wns < 0} {
      lappend failures [format "%s %s: WNS %.3f ns, TNS %.3f ns over %d endpoints" \
        $check $group $wns $tns $count]
    }
  }
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 3 > $reports/$check.rpt
}

# Registers inside eq_core, to hold against the block's own run: flat
# timing sees the top's real clock arrival and drivers there.
set block_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match {u_eq_core/*} [get_full_name $pin]]} {
    lappend block_ends $pin
  }
}
set block_worst {}
foreach delay {max min} {
  set worst ""
  if {[llength $block_ends]} {
    foreach end [find_timing_paths -to $block_ends -path_delay $delay -group_path_count 1] {
      if {$worst eq "" || [$end slack] < $worst} {
        set worst [$end slack]
      }
    }
  }
  lappend block_worst [expr {$worst eq "" ? "none" : [format %.3f [expr {$worst * 1e9}]]}]
}

# --------------------------------------------------------------------------
# Port paths for the I/O budget, functional mode
# --------------------------------------------------------------------------

# Each port's worst path, under a line that names the port
if {$mode eq "func"} {
  foreach delay {max min} {
    set file $reports/ports_$delay.rpt
    close [open $file w]
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {[lsearch -exact $clock_ports $name] >= 0} continue
      set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set channel [open $file a]
      puts $channel "Port $name"
      close $channel
      report_checks $side $port -path_delay $delay -format full_clock_expanded \
        -fields {input_pin} -digits 4 >> $file
    }
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set channel [open $reports/summary.txt w]
foreach output [list stdout $channel] {
  puts $output "flat timing, corner $corner, mode $mode"
  foreach {label path} [list netlist $top_netlist netlist $block_netlist spef $top_spef spef $block_spef] {
    if {$path ne ""} {
      puts $output [format "%-8s %s %s" $label $path [string range [exec sha256sum $path] 0 11]]
    }
  }
  puts $output "clocks   $clocks"
  foreach note $notes {
    puts $output "note: $note"
  }
  puts $output ""
  puts $output [format "%-6s %-14s %10s %12s %7s" check group "WNS (ns)" "TNS (ns)" failing]
  puts $output [join $summary \n]
  puts $output ""
  puts $output [format "%-6s %-14s %10s" setup "eq_core regs" [lindex $block_worst 0]]
  puts $output [format "%-6s %-14s %10s" hold  "eq_core regs" [lindex $block_worst 1]]
  puts $output ""
  puts $output "unannotated nets        [llength $unannotated] (limit $unannotated_limit)"
  foreach net [lrange $unannotated 0 19] {
    puts $output "  $net"
  }
  puts $output "unconstrained endpoints $unconstrained"
  puts $output "unclocked registers     $unclocked"
  foreach failure $failures {
    puts $output "FAIL: $failure"
  }
  puts $output [expr {[llength $failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
}
close $channel

if {[llength $failures]} {
  exit 1
}
