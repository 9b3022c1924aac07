# ==========================================================================
# clock_fix.tcl : ECO edit, slow clock pins and late chain heads
# ==========================================================================
# Sourced by eco.tcl (ECO_EDIT) in the clock stage's functional session,
# on the database that the ECO rounds hand on.
#
# The rounds move and add cells after their first round's clock edit, and
# in R26 sign-off found four register clock pins at 193 ps of slew at the
# typical corner (limit 150), and the head of a scan chain, a port register
# through scan_in, 0.549 ns past the mean arrival of the clk port registers
# (limit 0.5). The chains run in falling clock arrival, so each head is the
# latest register of its run.

# --------------------------------------------------------------------------
# Slow clock pins
# --------------------------------------------------------------------------

# As clock_pins.tcl: every register clock pin over 0.17 ns at the slow
# corner gets an sg13g2_buf_4 beside it, shared by such pins of one net
# within 60 um of each other
source [file dirname [info script]]/clock_pins.tcl

# --------------------------------------------------------------------------
# Late chain heads
# --------------------------------------------------------------------------

# Port registers of clk: the reset synchronizers and the chain heads that
# clk clocks. A head more than 0.35 ns past their mean moves to the leaf
# net of the same tree, within 300 um and with fewer than eight sinks,
# whose registers' mean arrival lies nearest the port registers' mean and
# within 0.3 ns of it.
proc clock_of {pin} {
  return [lmap clock [get_property $pin clocks] { get_name $clock }]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc tree_root {net} {
  if {[regexp {^clknet_(?:leaf_[0-9]+_|[0-9]+_[0-9]+_(?:_leaf_|[0-9]+_))(.+)$} [$net getName] -> root]} {
    return $root
  }
  return [$net getName]
}

set port_pins {}
foreach sync {u_clk_sync u_datapath_sync} {
  foreach stage {first q} {
    lappend port_pins [get_pins u_clock_reset/$sync/${stage}\$_DFF_PN0_/CLK]
  }
}
set heads {}
foreach port [get_ports {scan_in[*]}] {
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    set inst [get_cells -of_objects $end]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq "" || "clk" ni [clock_of $clock_pin]} continue
    # A falling-edge head (the dout_clk divider) is timed from the other
    # edge and balanced to the output bus instead
    if {[regexp {\$_DFFE?_N} [get_full_name $inst]]} continue
    lappend heads $clock_pin
    lappend port_pins $clock_pin
  }
}
if {[llength $heads] == 0 || [llength $port_pins] < 5} {
  error "clock_fix.tcl: [llength $heads] chain heads and [llength $port_pins] port registers on clk"
}
set sum 0.0
foreach pin $port_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $port_pins]}]
puts [format "clk port registers: %d, mean clock arrival %.3f ns" [llength $port_pins] $mean]

# Leaf nets with their registers' mean arrival: a clock net whose buffer
# drives only register clock pins and the tree's dummy loads (clkload)
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set arrivals {}
  set loads 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      set leaf 0
      break
    }
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  if {!$leaf || [llength $arrivals] == 0 || $loads >= 8} continue
  lassign [$driver getLocation] x y
  set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend leaves [list $net $x $y $leaf_mean [tree_root $net]]
}

set moves {}
foreach pin $heads {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name [get_cells -of_objects $pin]]
  if {$arrival - $mean <= 0.35} {
    puts [format "chain head %-52s %.3f ns, %+.3f ns from the mean" $name $arrival [expr {$arrival - $mean}]]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  lassign [$inst getLocation] hx hy
  set best ""
  set best_gap 0.3
  foreach entry $leaves {
    lassign $entry leaf lx ly leaf_mean root
    if {$leaf eq $net || $root ne [tree_root $net]} continue
    if {[to_um [expr {abs($lx - $hx) + abs($ly - $hy)}]] > 300} continue
    set gap [expr {abs($leaf_mean - $mean)}]
    if {$gap < $best_gap} {
      set best $entry
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    puts [format "chain head %-52s %.3f ns, %+.3f ns from the mean, no leaf nearer the mean" \
      $name $arrival [expr {$arrival - $mean}]]
    continue
  }
  lappend moves [list $iterm $net [lindex $best 0] $name $arrival [lindex $best 3]]
}

# The moves are made in the database, after every buffer above
foreach move $moves {
  lassign $move iterm net leaf name arrival leaf_mean
  $iterm disconnect
  $iterm connect $leaf
  lappend ::eco_touched_nets $net $leaf
  puts [format "chain head %-52s %.3f ns moved from %s to %s (%.3f ns)" \
    $name $arrival [$net getName] [$leaf getName] $leaf_mean]
}
puts "chain heads: [llength $moves] moved"
