.. ==========================================================================
.. r18_extra_drc.rst : extra DRC area markers on eq_core's shapes
.. ==========================================================================

==================================================================
R18 Minimum-area markers of the extra DRC rules on eq_core's wires
==================================================================

The kit's extra rule deck (``sg13g2_maximal.drc``, which ``run_drc.py``
runs unless ``--disable_extra_rules`` is given) put 533 minimum-area
markers on Metal2 to Metal4 inside ``eq_core`` in R11's deck run, and none
in the partition's own run. The chip's sign-off configuration leaves the
extra deck out, as a release does over 10,000 cells, so a whole-chip run
was not repeated. Instead the deck was run with ``klayout -b -r`` at one
thread on clips of R17's layout, cut by ``scripts/extra_drc_clip.py clip``
and read back by ``scripts/extra_drc_clip.py markers``, which drops the
markers within 1 um of the clip's edge, where the clip cuts shapes.

Results
=======

The runs are listed below. The box is in chip coordinates (um), and
``eq_core`` is placed at (1144.32, 366.66) in orientation N.

=====================================  ===========================  =====  ======  ==============  ==============
Layout                                 Box                          Mode   Time    M2.d/M3.d/M4.d  Inside the box
=====================================  ===========================  =====  ======  ==============  ==============
``6_merged.gds``, pin edge             1134 820 2226 870            deep   134 s   74 / 5 / 14     0 / 0 / 0
``6_merged.gds``, all of ``eq_core``   1129 351 2231 860            deep   1132 s  43 / 49 / 3     0 / 0 / 0
``6_merged.gds``, all of ``eq_core``   1129 351 2231 860            flat   992 s   43 / 49 / 3     0 / 0 / 0
sign-off's ``checked.gds`` of R17      1129 351 2231 860            flat   19 s    216 / 55 / 3    173 / 6 / 0
=====================================  ===========================  =====  ======  ==============  ==============

The merged chip GDS has no minimum-area marker on Metal2 to Metal4
anywhere over ``eq_core``, in either mode. ``eq_core``'s own sign-off run
on its GDS logged::

    Rule M2.d: 0 error(s)
    Rule M3.d: 0 error(s)
    Rule M4.d: 0 error(s)

The markers appear only in the layout that the sign-off command writes
for its deck runs of the chip (``build/signoff/jibe_dem/drc/checked.gds``),
where ``eq_core`` is a black box. The first lines of the read-back::

    M2.d: 216 markers, 173 of them away from the clip's edge
      (1324.215 607.595; 1324.425 607.885) 0.0609 um2, cells jibe_dem_clip x1;
          in the block at (179.895 240.935) 0.1459 um2 (clean)
      (2042.780 825.570; 2042.980 826.140) 0.1140 um2, cells jibe_dem_clip x1;
          in the block at (898.460 458.910) 0.1459 um2 (clean)

Cause
=====

Inside the outline of ``eq_core`` the checked layout keeps the
partition's own wires but none of its cells or via cuts. It holds no
Via1 to Via4 shape there, where ``6_merged.gds`` holds 164,394 Via1,
146,862 Via2, 32,562 Via3 and 17,360 Via4 shapes. The router draws short
wire ends that reach 0.144 um2 only together with the landing pad of the
via cell, so they fall short once the pads are gone. At chip
(2042.78, 825.57), for example, ``eq_core``'s Metal2 wire of 0.20 x 0.57 um
(0.114 um2) merges with the pads of ``VIA_Via1_XY`` and ``VIA_Via2_YX``
into 0.1459 um2 in both GDS files. Every one of the 179 markers lies on
such a shape, and each shape merges in ``eq_core``'s own GDS to at least
0.1459 um2 (139 of them to exactly that). The markers are spread over the
block's height (12.9 to 461.9 um from its south edge) and do not gather
at its pin edge.

The merge itself was checked too. ``eq_core`` keeps its name and
placement, its own shapes are identical to those of its GDS (same counts
on every layer, empty XOR), its pin shapes stay on 30/2 and 50/2 beside
the drawn metal, and no shape of the LEF abstract remains, because the
cells made from the DEF are cleared before the GDS files are read.

Conclusion
==========

The markers are not violations of the chip's layout. They come from the
black-box view of ``eq_core``, which the command does not count, so
``flow/common/gds.sh`` needs no change. R11's 533 markers could not be
recounted, because that run's report is no longer kept. R17 gives 179 in
the same view.

One side effect of the merge was found. The 49 standard cells and four
fixed vias (``Via1_XY``, ``Via1_YY``, ``Via2_YX``, ``Via3_XY``) that both
levels use hold every shape twice in ``6_merged.gds``, because the kit's
GDS and ``eq_core``'s GDS are read into one layout and KLayout adds the
contents of cells of the same name. The copies coincide (empty XOR), so no
rule sees them, but they enlarge the file.

Whole chip
==========

The three minimum-area rules of the extra deck (M2.d, M3.d and M4.d,
0.144 um2 of drawn metal outside the seal ring) were then run alone, in
deep mode, on whole layouts with ``scripts/min_area.drc``. The table below
gives the markers.

===================================================  =====  =====  =====  ======
Layout                                               M2.d   M3.d   M4.d   Time
===================================================  =====  =====  =====  ======
R18's merged chip GDS (release layout, before fill)  0      0      0      36 s
R17's layout as the sign-off command checks it       173    6      0      27 s
===================================================  =====  =====  =====  ======

The merged GDS of the release has no minimum-area marker anywhere, and the
sign-off command's black-box layout of R17 gives the 179 of the clips, so
the deck finds them where they are.

Not checked: the other rules that gave markers in the clips (NW.c, Act.c,
pSD.i and more) were not examined for clip-edge effects, and the rest of
the extra deck was not run on the whole chip.
