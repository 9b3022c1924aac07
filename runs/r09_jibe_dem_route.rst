.. ==========================================================================
.. r09_jibe_dem_route.rst : top on the 620 um band, tree to global route
.. ==========================================================================

==================================================
R09 Top on the 620 um band, tree to global route
==================================================

The top was built again from its floorplan with the flow of commit 3f2fd7e
and two changes of this run: one site of padding on each side of every cell
in global placement, and stacked macros placed on the next row up (gaps of
120.1 um or more). eq_core entered as R08's views. The run stopped after
global routing and its repair, before detailed routing.

.. image:: r09_jibe_dem_route/top_4_2_shift.png
   :width: 400

Figures of the flow's own sessions (estimated wires until global route,
then global-route parasitics; slow corner for setup, both corners for hold):

===========================  =========  =========  ==================================
Stage                        Setup      Hold       Notes
===========================  =========  =========  ==================================
detailed placement, scan     +0.121     -0.603     before the tree
tree and functional hold     -0.102     +0.050     2,231 hold buffers; mean register
                                                   arrival 3.384 ns, eq_core's pin at
                                                   2.237 ns for a target of 2.258
shift-mode hold              +6.672     +0.022     1,849 hold buffers (shift mode)
global route                 -7.600     -1.013     no overflow on any layer
repair at global route       -0.600     +0.043     331 setup endpoints left, all in the
                                                   deinterleavers' pointer arrays
===========================  =========  =========  ==================================

After the tree and both hold repairs the utilization reads 50.28% against
the 52% target (top cells 765,641 um2 and eq_core 307,764 um2 over the core
less the SRAMs and their halos), where R07 read 55.3% on the 540 um band::

    utilization  build/jibe_dem/4_2_shift.odb with build/eq_core/6_final.odb
    chip standard cells                        37698        765641
    utilization                                             50.28 %

Global routing converged with no overflow (Metal2 19.0%, Metal3 19.8%,
Metal4 6.2%, Metal5 7.1% used). Its parasitics put setup at -7.60 ns (TNS
-5,555 ns over 1,663 endpoints), and repair brought it to -0.600 ns. The
worst paths are the ring-pointer walk of ``time_deint`` (``a_class`` through
the 94-way pointer read into every entry), the path that R05 already named.
Hold repair at global route then met hold (+0.043 ns) with the padding's
room; the legalizer placed every cell.

The run stopped in the incremental global route after the repair::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net
        u_bin_capture/pair_word\[42\]. The following pins are not covered:
        u_bin_capture/hold152
    [ERROR GRT-0116] Global routing finished with congestion.

The next run lets the incremental routes after repair and antenna repair
stand with their local overflow, for the detailed router to resolve, and
keeps the congestion report.

Not reached: detailed routing, extraction, GDS and the sign-off run of the
top. The pointer walk's -0.600 ns at global route is the first candidate
for an RTL change (a separate pointer read for the walk). In R06 the
extracted setup came out above the global-route figure, but not by a margin
that can be counted on here.
