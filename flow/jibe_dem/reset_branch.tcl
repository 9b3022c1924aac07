# ==========================================================================
# reset_branch.tcl : ECO edit, the FIFO write side's reset from the pad
# ==========================================================================
# Not part of the flow. It is eco.tcl's ECO_EDIT in the first shift round
# of the flow at commit 049145e, whose FIFO write side had a reset
# synchronizer of its own.
#
# rst_n's trunk carries the delay chain that the shift mode's removal
# checks need at every register. The FIFO write side's synchronizer
# (u_fifo_write_sync, din_clk) took it too, through the reset AND of
# clock_reset.sv (datapath_async_n = rst_n & soft_reset_muxed_n), and its
# release missed the one-period bound into the din_clk domain by 0.737 ns
# in R14. A copy of that AND, fed from the pad ahead of the chain, drives
# the synchronizer's two reset pins; the same function, so the netlist
# stays equivalent, and the shift repair that follows gives the branch only
# the delay its own removal needs.
set pad_net [[[$block findInst u_pad_rst_n/u_cell] findITerm p2c] getNet]
set and_gate [$block findInst u_clock_reset/_3_]
if {$and_gate eq "NULL"} {
  error "no reset AND u_clock_reset/_3_"
}
set soft_net [[$and_gate findITerm B] getNet]
if {[$soft_net getName] ne "u_clock_reset/soft_reset_muxed_n"} {
  error "u_clock_reset/_3_/B is on [$soft_net getName], not the muxed soft reset"
}
set pins {}
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset/u_fifo_write_sync/*} [$inst getName]]
      && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend pins [$inst findITerm RESET_B]
  }
}
if {[llength $pins] != 2} {
  error "expected the two registers of u_fifo_write_sync, found [llength $pins]"
}
set old_net [[lindex $pins 0] getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] u_clock_reset_fifo_write_reset_and]
set net [odb::dbNet_create $block u_clock_reset_fifo_write_reset_n]
[$gate findITerm A] connect $pad_net
[$gate findITerm B] connect $soft_net
[$gate findITerm X] connect $net
set sx 0
set sy 0
foreach pin $pins {
  $pin disconnect
  $pin connect $net
  lassign [[$pin getInst] getLocation] x y
  incr sx $x
  incr sy $y
}
$gate setLocation [expr {$sx / 2}] [expr {$sy / 2}]
$gate setPlacementStatus PLACED
lappend ::eco_touched_nets $old_net $pad_net $soft_net $net
puts "u_fifo_write_sync reset from [$pad_net getName] and [$soft_net getName] through u_clock_reset_fifo_write_reset_and"
