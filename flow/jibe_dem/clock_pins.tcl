# ==========================================================================
# clock_pins.tcl : ECO edit, buffers at slow register clock pins
# ==========================================================================
# Sourced by eco.tcl (ECO_EDIT) in the first round's functional session.
#
# The tree stage buffers clock pins by the placement estimate, which in run
# R18 missed u_di_arbiter/track_bypass[0], a register that the tree hung on
# the trunk net clknet_5_24_0 430 um from its driver: routed, its clock
# pin saw 234.6 ps at the typical corner against the 150 ps limit (0.282 ns
# at slow). Here every register clock pin whose slew on the extraction
# exceeds 0.17 ns at the slow corner, about 0.14 ns at the typical one,
# gets an sg13g2_buf_4 beside it, shared by such pins of one net within
# 60 um of each other.
set pin_limit 0.17
set groups_all {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew eq "" || $slew <= $pin_limit} continue
    lassign [$inst getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {[to_um [expr {abs($gx - $x) + abs($gy - $y)}]] <= 60 && [llength $members] < 8} {
        lappend members [list $iterm $slew]
        lset groups $i [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list [list $iterm $slew]]]
    }
  }
  foreach group $groups {
    lappend groups_all [list $net [lindex $group 2]]
  }
}

set pin_index 0
foreach entry $groups_all {
  lassign $entry net members
  set pins {}
  set sx 0
  set sy 0
  foreach member $members {
    lassign $member iterm slew
    set inst [$iterm getInst]
    lappend pins [get_pins [$inst getName]/CLK]
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
    puts [format "clock pin %-60s %.3f ns on %s" [$inst getName]/CLK $slew [$net getName]]
  }
  set made [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [to_um [expr {$sx / [llength $members]}]] [to_um [expr {$sy / [llength $members]}]]] \
    -buffer_name clock_pin_buffer_$pin_index -net_name clock_pin_net_$pin_index]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} {
    error "clock_pins.tcl: no buffer made on [$net getName]"
  }
  [[$buffer findITerm X] getNet] setSigType CLOCK
  lappend ::eco_touched_nets $net [[$buffer findITerm X] getNet]
  incr pin_index
}
puts "clock pins: $pin_index buffers for [llength [concat {*}[lmap e $groups_all {lindex $e 1}]]] register clock pins over $pin_limit ns"
