.. ============================================================================
.. part_outline_2.rst
.. Outline re-solved with the top's north band
.. ============================================================================

==============================
Partition outline, run 2
==============================

The partition's height was solved from a strip whose north band held only
the counter memory and its halos (151.20 um), while the top's floorplan
builds a band with a 110 um channel under that memory (260.82 um). The
solve therefore gave a core that was taller and narrower than the strip
needs, the partition row came out 246 um shorter than five times the
strip's height, and each end zone held about 384 um of empty rows. The
top of run so_top3 measured::

   strip: die 7787.04 x 1557.36 um (5.00:1), partitions 1737.12 x 1243.62 um, ends 383.5 um
   strip: south band 37.80 um, north band 260.82 um, channels 21.0 um

1. Choice
=========

The north band's channel is now one setting, ``top_north_channel``, which
both floorplans read. The other way, a smaller band with the counter memory
placed so that the queue-manager nets reach the band's logic without
passing under it, was not tried in this run. With only the halos' gap under
the memory the top's global route overflowed by 23,904 tracks (run
top_route_1), and with the 110 um channel it had none (run top_route_4), so
the band that routes was kept and the partition was solved for it.

2. Results
==========

The partition's floorplan log of the rebuilt layout reads::

   outline: N 2120437 um2 (rows 1778126, macros and halos 342311), q 328.86 um, r 306.20 um
   outline: strip root 1175.49 um, least height 816.48 um, core height 1175.58 um
   outline: top strip 7541.10 x 1508.22 um at 5.0:1, end zones 117.4 um
   outline: core 1800.00 x 1179.36 um, die 1808.64 x 1194.48 um
   utilization at floorplan: 924625 um2 of scan cells in 1778587 um2 of rows, 51.99 %

The width correction made the row too long for the first snapped height,
so the core grew by one row (1,175.58 to 1,179.36 um). The table below
compares the outlines.

================================  ======================  ======================
Figure                            so_part9 and so_top3    this run
================================  ======================  ======================
north band in the solve           151.20 um               260.82 um
partition die                     1,737.12 x 1,243.62 um  1,808.64 x 1,194.48 um
partition die area                2,160,317 um2           2,160,376 um2
top die                           7,787.04 x 1,557.36 um  7,541.28 x 1,508.22 um
top die area                      12,127,225 um2          11,373,976 um2
end zones                         383.5 um                117.5 um
utilization at floorplan          52.00 %                 51.99 %
================================  ======================  ======================

Both dies lie below their goals (2,180,000 and 11,500,000 um2).

3. Top placement on the new strip
=================================

The first global route of the top on this strip overflowed by 467 tracks on
302 gcell edges, all in the 21 um channel between partitions 1 and 2::

   global route overflow: 467 tracks on 302 gcell edges
   Error: global_route.tcl, 155 global route leaves 467 tracks of overflow

The 68 per-partition done registers had been placed by the placer in the
north band (for example ``u_done.part_done_len[0]`` at 1,359 x 1,243 um),
while their data comes from the report registers at the middle of the south
band and their loads are the partitions' done pins on their south edges.
The done bus therefore crossed the strip twice through the middle channel,
and repair strung 45 slew buffers up that channel. The placement stage now
puts these registers in the south band under the done pins, as the
specification's south band lists them::

   south band: 68 done registers placed under the partitions' done pins
   south band: 215 MAC registers placed under their pins
   global route overflow: 0 tracks on 0 gcell edges

The top then routed with no router marker and no antenna, and the repair
stage's own figures were +0.217 ns of setup and +0.13 ns of hold. The
floorplan check passed on both levels (strip at 5.00:1). Sign-off's figures
of this outline are those of the closing run.
