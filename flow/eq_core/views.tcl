# ==========================================================================
# views.tcl : eq_core abstract LEF and one corner's Liberty
# ==========================================================================

# One corner a session: with several loaded, the fast view gets the slow
# clock-to-output and hides hold misses at the top.
source flow/common/load.tcl
source flow/common/checks.tcl

# write_timing_model counts a port's driving cell into every arc, so the
# SDC leaves its drivers out for this session
set ::writing_views 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {[file exists [file rootname $::env(STAGE_IN)].spef]} {
  read_spef [file rootname $::env(STAGE_IN)].spef
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
write_timing_model -library_name eq_core_$corner -cell_name eq_core $::env(VIEWS)/eq_core_$corner.lib
# Metal1 to Metal4 are blocked whole. Metal5 and TopMetal1 keep only their
# real shapes (the supply vias and straps), so the top routes over the
# block on Metal5.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/eq_core.full.lef
  write_abstract_lef -bloat_factor 1 $::env(VIEWS)/eq_core.shapes.lef
  exec python3 flow/eq_core/abstract.py $::env(VIEWS)/eq_core.full.lef \
    $::env(VIEWS)/eq_core.shapes.lef {Metal5 TopMetal1} $::env(VIEWS)/eq_core.lef
  file delete $::env(VIEWS)/eq_core.full.lef $::env(VIEWS)/eq_core.shapes.lef
}
