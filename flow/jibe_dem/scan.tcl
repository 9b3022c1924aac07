# ==========================================================================
# scan.tcl : four chains through the top and eq_core
# ==========================================================================

source flow/scan/stitch.tcl

# Pads and the partition's scan pins
proc pad_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no pad $name"
  }
  return [[$inst findITerm $pin] getNet]
}
set eq_core [$block findInst u_eq_core]
set enable  [pad_net u_pad_scan_en/u_cell p2c]

# Flops by domain. The falling-edge divider of ddr_out heads a chain, where
# its half-cycle path from the scan input leaves every bit one cycle. The
# muxes put clk on every domain in test mode, so each domain is kept
# together and a chain changes trees at most a few times.
proc clock_inverted {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set falling {}
set rest {}
foreach inst [scan_flops] {
  if {[clock_inverted $inst]} {
    lappend falling $inst
  } else {
    lappend rest $inst
  }
}
set domain_order {spi_sck din_clk clk}
foreach clock $domain_order {
  set members($clock) {}
}
foreach clock $domain_order {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![info exists in_domain($name)]} {
      set in_domain($name) $clock
    }
  }
}
foreach inst $rest {
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists in_domain($name)]} {
    error "scan flop $name has no clock"
  }
  lappend members($in_domain($name)) $inst
}
set ordered $falling
foreach clock $domain_order {
  puts "scan flops on $clock: [llength $members($clock)]"
  set ordered [concat $ordered [serpentine $members($clock) 100.0 10.0]]
}
puts "falling-edge scan flops: [llength $falling]"

# Each chain: scan_in pad, first half, eq_core's chain, second half,
# scan_out pad
set chains {}
set index 0
foreach piece [split_even $ordered 4] {
  set half [expr {[llength $piece] / 2}]
  set before [lrange $piece 0 [expr {$half - 1}]]
  set after  [safe_end [lrange $piece $half end]]

  set head [pad_net u_pad_scan_in$index/u_cell p2c]
  set core_in [$eq_core findITerm "scan_in\[$index\]"]
  $core_in disconnect
  set tail [stitch_segment $head $before $enable]
  $core_in connect $tail

  set core_out [odb::dbNet_create $block "scan_core_out$index"]
  [$eq_core findITerm "scan_out\[$index\]"] connect $core_out
  set tail [stitch_segment $core_out $after $enable]

  set pad_pin [[$block findInst u_pad_scan_out$index/u_cell] findITerm c2p]
  set tie [$pad_pin getNet]
  $pad_pin disconnect
  remove_dead_tie $tie
  $pad_pin connect $tail

  set names {}
  foreach inst $before { lappend names [$inst getName] }
  lappend names u_eq_core
  foreach inst $after { lappend names [$inst getName] }
  lappend chains [list chain$index "scan_in\[$index\]" "scan_out\[$index\]" $names]
  puts "chain$index: [llength $before] + eq_core + [llength $after] flops"
  incr index
}
write_chain_file [file dirname $::env(STAGE_OUT)]/scan_chains.json $chains
