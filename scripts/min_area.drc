# ==========================================================================
# min_area.drc : Metal2 to Metal4 minimum-area rules on a whole layout
# ==========================================================================
# klayout -b -r scripts/min_area.drc -rd input=GDS -rd topcell=CELL
#     -rd report=LYRDB -rd mode=deep|flat
# The kit's extra deck (M2.d, M3.d and M4.d, 0.144 um2 of drawn metal),
# alone, so that it runs on the whole chip in a minute.

source($input, $topcell)
report("area", $report)
$mode == "flat" ? flat : deep
threads(1)

seal = polygons(39, 0)
[["M2.d", 10], ["M3.d", 30], ["M4.d", 50]].each do |rule, layer|
  metal = polygons(layer, 0).dup.raw.outside(seal)
  metal.data.merged_semantics = true
  metal.data.min_coherence = true
  small = metal.with_area(nil, 0.144.um2)
  puts "#{rule} #{small.count} #{small.data.hier_count rescue ''}"
  small.output(rule, "area below 0.144 um2")
end
