# ==========================================================================
# shift_hold_classes.tcl : shift-mode hold endpoints by clock branch
# ==========================================================================
# STAGE_IN=4_1_cts.odb REPAIRED=4_2_shift.odb SHIFT_SDC=... EQ_CORE_LEF=...
# EQ_CORE_VIEWS=... OUT=FILE openroad -no_init -threads 4 -exit
# scripts/shift_hold_classes.tcl

source flow/jibe_dem/load.tcl
source flow/common/checks.tcl

# Same session as the shift hold stage: its constraints, wire RC and
# margin. WIRE_RC=platform keeps the platform's default wire RC instead.
set stage_script flow/jibe_dem/shift_hold.tcl
set stage_text [exec cat $stage_script]
if {![regexp -- {repair_timing -hold -hold_margin ([0-9.]+)} $stage_text -> margin]} {
  error "no hold margin found in $stage_script"
}
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set wire_rc [regexp -all -line -inline {^set_wire_rc .*$} $stage_text]
if {[info exists ::env(WIRE_RC)] && $::env(WIRE_RC) eq "platform"} {
  set wire_rc {}
}
foreach line $wire_rc {
  eval $line
}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock branches
# --------------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc input_net {inst pins} {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Walk a clock pin back to the clk pad or a test-clock mux. The muxes'
# test input (A1) is followed, since test_mode selects it in shift.
proc clock_branch {inst pin} {
  set gate ""
  set flags {}
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 80} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return [list unclocked $gate $flags]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [plain [$net getName]] $gate $flags]
    }
    set master [[$driver getMaster] getName]
    set name [plain [$driver getName]]
    if {[[$driver getMaster] isPad]} {
      return [list clk $gate $flags]
    } elseif {[string match sg13g2_slgcp* $master]} {
      if {$gate eq ""} {
        set gate $name
      }
      set net [input_net $driver CLK]
    } elseif {[string match sg13g2_mux2* $master]} {
      foreach domain {din_clk spi_sck} {
        if {[string match *${domain}_mux* $name]} {
          return [list $domain $gate $flags]
        }
      }
      return [list "mux $name" $gate $flags]
    } elseif {[string match sg13g2_inv* $master]} {
      lappend flags falling
      set net [input_net $driver A]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      if {[string match status_clock_buffer* $name]} {
        lappend flags status
      }
      set net [input_net $driver A]
    } else {
      return [list "cell $master" $gate $flags]
    }
  }
  return [list loop $gate $flags]
}

# Short and full branch labels of a start or end pin
proc branch_of {pin_name} {
  if {[set port [$::block findBTerm $pin_name]] ne "NULL"} {
    if {[string match scan_in* $pin_name]} {
      return [list "port scan_in" "port $pin_name"]
    }
    return [list "port $pin_name" "port $pin_name"]
  }
  set inst_name [file dirname $pin_name]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance for $pin_name"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "eq_core"} {
      return [list eq_core eq_core]
    }
    return [list sram "sram [$master getName]"]
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    return [list "cell [$master getName]" "cell [$master getName]"]
  }
  lassign [clock_branch $inst CLK] root gate flags
  set short $root
  set full $root
  if {"status" in $flags} {
    append short " status"
    append full " status"
  }
  if {"falling" in $flags} {
    append short " falling"
    append full " falling"
  }
  if {$gate ne ""} {
    append short " gated"
    append full " gate [file dirname $gate]"
  } else {
    append short " ungated"
    append full " ungated"
  }
  return [list $short $full]
}

proc path_kind {start end} {
  set pin [file tail $end]
  if {$pin in {SCD} || [regexp {^scan_(in|out)\[} $pin]} {
    return "scan hop"
  }
  if {$pin in {SCE scan_en}} {
    return "scan_en"
  }
  if {$pin in {RESET_B SET_B}} {
    return "reset"
  }
  return "functional"
}

# --------------------------------------------------------------------------
# Endpoints within the margin, at each corner
# --------------------------------------------------------------------------

set out [open $::env(OUT) w]
puts $out "Shift-mode hold endpoints of [file tail $::env(STAGE_IN)], slack under $margin ns"
puts $out "(hold margin of $stage_script), one worst path an endpoint"
puts $out "wire RC: [expr {[llength $wire_rc] ? [join $wire_rc {, }] : {platform default}}]"
puts $out "launch: mean launch clock arrival, required: mean data required time (ns)"

foreach scene [sta::scenes] {
  set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1]
  array unset count
  array unset worst
  array unset total
  array unset launch
  array unset need
  array unset detail
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set launch_arrival [get_property [lindex $points 0] arrival]
    set required [expr {[get_property [lindex $points end] arrival] - $slack}]
    set kind [path_kind $start $end]
    lassign [branch_of $start] start_short start_full
    lassign [branch_of $end] end_short end_full
    set class "$kind: $start_short -> $end_short"
    set key [plain $end]
    if {![info exists endpoint_slack($key)] || $slack < $endpoint_slack($key)} {
      set endpoint_slack($key) $slack
      set endpoint_class($key) $class
    }
    if {![info exists count($class)]} {
      set count($class) 0
      set worst($class) $slack
      set total($class) 0.0
      set launch($class) 0.0
      set need($class) 0.0
    }
    incr count($class)
    set worst($class) [expr {min($worst($class), $slack)}]
    set total($class) [expr {$total($class) + min($slack, 0.0)}]
    set launch($class) [expr {$launch($class) + $launch_arrival}]
    set need($class) [expr {$need($class) + $required}]
    set fine "$kind: $start_full -> $end_full"
    if {![info exists detail($fine)]} {
      set detail($fine) {0 0.0}
    }
    lassign $detail($fine) n tns
    set detail($fine) [list [incr n] [expr {$tns + min($slack, 0.0)}]]
  }

  # Classes, largest total first
  puts $out ""
  puts $out "Corner $scene: [llength $paths] endpoints"
  puts $out [format "%-62s %9s %9s %10s %8s %8s" class endpoints worst tns launch required]
  set rows {}
  foreach class [array names count] {
    lappend rows [list $class $total($class) $count($class)]
  }
  foreach row [lsort -real -index 1 [lsort -integer -decreasing -index 2 $rows]] {
    set class [lindex $row 0]
    puts $out [format "%-62s %9d %9.3f %10.3f %8.3f %8.3f" $class $count($class) $worst($class) \
      $total($class) [expr {$launch($class) / $count($class)}] [expr {$need($class) / $count($class)}]]
  }
  puts $out ""
  puts $out "Corner $scene by clock gate, the eight largest of each path kind"
  set rows {}
  foreach fine [array names detail] {
    lappend rows [list $fine {*}$detail($fine)]
  }
  foreach kind {{scan hop} scan_en functional reset} {
    set shown 0
    foreach row [lsort -real -index 2 $rows] {
      lassign $row fine n tns
      if {![string match "$kind:*" $fine] || [incr shown] > 8} continue
      puts $out [format "%6d %10.3f  %s" $n $tns $fine]
    }
  }
}

# --------------------------------------------------------------------------
# Delay cells the repair inserted, by the classes they serve
# --------------------------------------------------------------------------

if {[info exists ::env(REPAIRED)]} {
  set repaired [odb::dbDatabase_create]
  odb::read_db $repaired $::env(REPAIRED)
  set after [[$repaired getChip] getBlock]

  # Timing endpoints that a net reaches through combinational cells
  proc sinks_behind {net} {
    set found {}
    set todo [list $net]
    set seen($net) 1
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isPad]
            && ![regexp {^sg13g2_(sdf|df|dl[hl]|slgcp)} [$master getName]]} {
          foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && ![info exists seen($next)]} {
              set seen($next) 1
              lappend todo $next
            }
          }
        } elseif {[$master isPad]} {
          foreach pad_iterm [$inst getITerms] {
            if {[$pad_iterm getNet] eq "NULL"} continue
            foreach bterm [[$pad_iterm getNet] getBTerms] {
              lappend found [$bterm getName]
            }
          }
        } else {
          lappend found [plain [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    return [lsort -unique $found]
  }

  set inserted 0
  array unset served
  foreach inst [$after getInsts] {
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    if {[$block findInst [$inst getName]] ne "NULL"} continue
    incr inserted
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set classes {}
    foreach sink [sinks_behind $net] {
      if {[info exists endpoint_class($sink)]} {
        lappend classes $endpoint_class($sink)
      }
    }
    set classes [lsort -unique $classes]
    if {[llength $classes] == 0} {
      set classes [list "no endpoint under $margin ns"]
    }
    foreach class $classes {
      if {![info exists served($class)]} {
        set served($class) {0 0}
      }
      lassign $served($class) alone shared
      if {[llength $classes] == 1} {
        incr alone
      } else {
        incr shared
      }
      set served($class) [list $alone $shared]
    }
  }
  puts $out ""
  puts $out "Delay cells in [file tail $::env(REPAIRED)] and not in [file tail $::env(STAGE_IN)]: $inserted"
  puts $out "Each cell is traced through combinational cells to the endpoints it"
  puts $out "delays; one that reaches several classes counts as shared in each."
  puts $out [format "%-62s %6s %6s" class alone shared]
  set rows {}
  foreach class [array names served] {
    lappend rows [list $class {*}$served($class)]
  }
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts $out [format "%-62s %6d %6d" {*}$row]
  }
}
close $out
puts [exec cat $::env(OUT)]
