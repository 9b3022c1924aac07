# ==========================================================================
# block_inputs.tcl : ECO edit, sharp edges at eq_core's inputs
# ==========================================================================
# Sourced by eco.tcl (ECO_EDIT) in a functional round.
#
# eq_core's Liberty views give each input a scalar setup time, written
# from the block alone with no input transition (flow/eq_core/views.tcl).
# At the top the net into u_eq_core/car_q[8] arrived with 1.53 ns of slew
# at the slow corner in run R16 (a sg13g2_buf_1 driving 243 fF), and the
# block's first cell behind the pin, a delay cell, took 1.05 ns where a
# sharp edge gives it 0.63: flat timing with both levels' parasitics read
# setup into eq_core's carrier_q[8] at -0.182 ns, where the sign-off
# command, timing the block by its view, read +0.323 ns. Here every net
# into one of eq_core's inputs whose slew at the pin exceeds 0.4 ns at the
# slow corner, and whose setup slack by the view is under 1 ns, is given a
# strong driver: a plain buffer becomes sg13g2_buf_8, any other driver
# gets an sg13g2_buf_8 beside it that takes over its loads.
set block_input_limit 0.4
set eq_core [$block findInst $eq_core_instance]
if {$eq_core eq "NULL"} {
  error "block_inputs.tcl: no instance $eq_core_instance"
}
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set swaps {}
set inserts {}
set judged 0
foreach iterm [$eq_core getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  incr judged
  set pin [get_pins $eq_core_instance/[[$iterm getMTerm] getName]]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $block_input_limit} continue
  # Only pins within 1 ns of a setup miss by the view: the slew cost the
  # block's first cell at most 0.42 ns in R16
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1.0} continue
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "" || [$net isDoNotTouch]} {
    puts [format "block input %-30s %.3f ns: no driver that may change" [[$iterm getMTerm] getName] $slew]
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  puts [format "block input %-30s %.3f ns, slack %.3f ns, driven by %s (%s)" \
    [[$iterm getMTerm] getName] $slew $slack [$inst getName] $master]
  if {[regexp {^sg13g2_buf_[124]$} $master]} {
    lappend swaps $inst
  } elseif {$master ne "sg13g2_buf_8" && $master ne "sg13g2_buf_16"} {
    lappend inserts [list [get_nets -of_objects $pin] $inst]
  }
}
# Buffers first: insert_buffer stops on a resized cell's stale parasitics
# in the same session (EST-0104)
set index 0
foreach entry [lsort -unique $inserts] {
  lassign $entry net inst
  lassign [$inst getLocation] x y
  set made [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [to_um $x] [to_um $y]] \
    -buffer_name block_input_buffer_$index -net_name block_input_net_$index]
  if {$made eq "" || [$block findInst [get_full_name $made]] eq "NULL"} {
    error "block_inputs.tcl: no buffer made behind [$inst getName]"
  }
  puts "block input buffer [get_full_name $made] behind [$inst getName]"
  incr index
}
foreach inst [lsort -unique $swaps] {
  set master [[$inst getMaster] getName]
  $inst swapMaster $strong
  puts "block input driver [$inst getName] $master -> sg13g2_buf_8"
}
puts "block inputs: $judged judged, [llength [lsort -unique $swaps]] drivers made sg13g2_buf_8, $index buffers inserted"
