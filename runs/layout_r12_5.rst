.. ============================================================================
.. layout_r12_5.rst
.. Both levels from an empty build folder; the top's clock balance on routes
.. ============================================================================

==========================
Layout, release 1.2, run 5
==========================

Both levels were built from an empty build folder with
``make signoff-layout LAYOUT_THREADS=8`` at commit e8147c6 (the partition
tree of run part_skew_2), and judged with ``make own-checks``. The top's
routing stages were then changed and the top alone built again from its
tree stage on (``make top-layout LAYOUT_THREADS=8``) at each step below.

1. The first build
==================

The partition repeated the figures of run part_skew_2 exactly (own-check
skew 0.183 ns, insertion 1.793 ns). Every own check passed but the top's
clock tree::

   clock_tree top: insertion 2.345 ns (limit 2.80), skew 0.316 ns (limit 0.25), 1637 sinks
     first: u_counter.queue_count[4][1]$_DFFE_PP0P_/CLK
     last:  u_time.core_time[50]$_DFFE_PP_/CLK
   FAIL: skew 0.316 ns over 0.25 ns

The flat skew was 0.485 ns (limit 0.6) and the flat setup slack at the slow
corner +0.098 ns. The top's clock wires kept to their layers in this build
(``clock_layers top``: 244 nets, none off their layers). An earlier build
of the same scripts (commit 0e996ae, 8 threads, in another build folder)
had read the top's skew at 0.272 ns and had left the south band's fork
``clk_core_south_e_4_out`` on 1.7 mm of Metal3, where the router's antenna
cure had routed it again during the clock rule's rounds. Neither recurred
here, and what made the two builds differ was not found.

The top's register sinks were grouped by the clock group in front of them
(a scratch script on the own check's extraction, slow corner):

=========================  =====  ==========  ==========
Group                      sinks  first ns    last ns
=========================  =====  ==========  ==========
north band, u_part2        584    3.881       3.971
south band, four groups    215    3.933       4.001
north band, u_part1        766    4.030       4.087
counter SRAM               1      4.073       4.073
north band, u_part0        67     4.193       4.197
=========================  =====  ==========  ==========

Inside each group the sinks lay within 0.09 ns; the groups themselves lay
0.31 ns apart. The routing stage pads the early groups on extracted wires
in two rounds, and its report gave the groups within 3.949 to 4.052 ns,
but that report read the wires of before its second round of pads. Of
those pads, the one nearest the north band's tap of u_part0 stands 8 um
from the tap and its output was routed over 90 um, so that it took
0.205 ns against the 0.11 ns that the balance allows a pad. The route
repair that follows kept that wiring; its own share of the spread was not
measured apart.

2. Trials
=========

=================================================  ==========================================
Change (top from its tree stage on)                Own check, top, slow
=================================================  ==========================================
clock rule rounds route their nets first and       skew 0.331 ns, insertion 2.315 ns; clock
leave antennas to the diode rounds (a routing      layers clean; not kept
hook; against the earlier Metal3 fork)
up to four rounds of pads in the routing stage     skew 0.220 ns, insertion 2.827 ns (over
and four more after the route repair, each         2.8 ns): every round padded towards the
round judged on the wires of the last              latest group, and the groups rose
                                                   by 0.3 to 0.5 ns
the same rounds with a fixed aim, pads taken out   skew 0.149 ns, insertion 2.050 ns
of late groups and added to early ones
=================================================  ==========================================

3. Fix
======

In each routing stage the balance on routes sets an aim for each clock in
its first round: the median group, or later where a group cannot come that
early with all its pads taken out. Each round, on the extracted wires,
adds pads in front of groups that are early and takes pads out in front of
groups that are late, each by the nearest whole number of 0.11 ns pads,
and the rounds go on, up to four, until one changes nothing. The route
repair stage runs the same rounds after its repair. The rounds of the
build (``make top-layout LAYOUT_THREADS=8``, commit 4f23939):

=================  ===============  ============  ========================
Stage, round       groups, ns       aim, ns       pads added, taken out
=================  ===============  ============  ========================
routing, 1         3.574 to 3.811   3.686         4, 5
routing, 2         3.620 to 3.847   3.686         1, 2
routing, 3         3.588 to 3.741   3.686         4, 0
routing, 4         3.643 to 3.760   3.686         0, 2
repair, 1          3.643 to 3.783   3.703         1, 2
repair, 2          3.644 to 3.786   3.703         1, 1
repair, 3          3.654 to 3.773   3.703         0, 1
repair, 4          3.644 to 3.741   3.703         1, 0
=================  ===============  ============  ========================

Both stages used all four rounds; the last round of each is judged only
by the checks that follow. The final layout's clk_core groups lie within
3.654 to 3.773 ns on the stage's own extraction, its setup slack is
+0.30 ns and hold +0.14 ns there, with no router violation and no antenna
over its ratio. ``make own-checks`` on it passed every check:

===================================  ==================================
Figure (own checks, slow unless      Value
given)
===================================  ==================================
clock tree, partition                insertion 1.793 ns, skew 0.183 ns
clock tree, top                      insertion 2.050 ns, skew 0.149 ns
clock tree, flat                     insertion 3.770 ns, skew 0.349 ns
clock slew, worst                    0.207 ns partition, 0.179 ns top
hold buffers                         1.37% partition, 6.28% top
flat timing, setup and hold          +0.212 ns slow, +0.095 ns fast
clock layers                         555 partition and 208 top nets
                                     on their layers
===================================  ==================================

The sign-off figures of these layouts stand in closing run 8.

A second build of the top from its floorplan on, at commit a43d2ca in
another build folder with the same synthesis and partition views
(``make top-layout LAYOUT_THREADS=8``), gave the same floorplan,
placement and final DEF and netlist as this run, dates aside.
