.. ============================================================================
.. top_buses_1.rst
.. Bus and clock distances on the routed top of release 1.0
.. ============================================================================

=================================
Top bus distances, run 1
=================================

The bus distances of the Issoire-SHP Specification (sections 5.2 and 6.1)
had been derived for a strip of about 5.1 mm before the outline was solved,
and the built strip is 7,541 um long. They were measured on the routed top
of release 1.0, the ``final.def`` of closing run 3 at commit 76850c9, with
``flow/top/report_buses.tcl`` (``make top-buses``) in OpenROAD. The script
reads the top's DEF with the cell, SRAM and partition LEF views and gives
each register group and pin group the mean centre of its cells or pin
shapes. A bus is followed from its top pins through each register stage of
section 3 to the partition's pins, and the Manhattan distance of every hop
is added up. The clock path is followed from each partition's clock pin
back to the ``clk_core`` pin through the tree cells, adding the distance
from each driver to its sink.

1. Results
==========

The report is given below as written::

   Path                                                 um
   time bus to u_part0                                7623   hops 1390 + 354 + 103 + 2486 + 3290
   time bus to u_part1                                5794   hops 1390 + 354 + 103 + 2486 + 1461
   time bus to u_part2                                4953   hops 1390 + 354 + 103 + 2486 + 619
   time bus to u_part3                                6782   hops 1390 + 354 + 103 + 2486 + 2449
   descriptor bus to u_part0                          3144   hops 299 + 1058 + 31 + 1756
   descriptor bus to u_part1                          1314   hops 299 + 980 + 35
   descriptor bus to u_part2                          1201   hops 299 + 875 + 27
   descriptor bus to u_part3                          3031   hops 299 + 1060 + 59 + 1613
   grant bus from u_part0                             3586   hops 2816 + 303 + 118 + 350
   grant bus from u_part1                             1782   hops 1297 + 135 + 350
   grant bus from u_part2                             1168   hops 565 + 253 + 350
   grant bus from u_part3                             2997   hops 1781 + 549 + 318 + 350
   done bus to u_part0                                3416   hops 30 + 3130 + 257
   done bus to u_part1                                1594   hops 30 + 1304 + 261
   done bus to u_part2                                 823   hops 30 + 540 + 253
   done bus to u_part3                                2667   hops 30 + 2377 + 260
   clk_core pin to u_part0 clock pin, along tree       6724   10 cells, straight 1109 um
   clk_core pin to u_part1 clock pin, along tree       6732   10 cells, straight 2939 um
   clk_core pin to u_part2 clock pin, along tree       6769   10 cells, straight 4768 um
   clk_core pin to u_part3 clock pin, along tree       6760   10 cells, straight 6598 um

The planned figures and the measured ones are compared in the table below.

=====================================  ==================  ==================
Figure                                 Planned (5.1 mm)    Measured
=====================================  ==================  ==================
clock pin to middle of the strip       2.55 mm             3.76 mm (trunk
                                                           buffer at the
                                                           middle)
middle to farthest partition clock     1.84 mm             2.75 mm
pin
clock path, pin to partition pin       about 4.4 mm        6.72 to 6.77 mm
longest register hop of a bus          about 2 mm,         3.29 mm (time
                                       2.5 mm at most      bus to u_part0)
=====================================  ==================  ==================

2. Conclusions
==============

Three hops are longer than the planned 2.5 mm: the time bus register to
partition 0 (3.29 mm), the done register to partition 0 (3.13 mm) and the
grant landing register of partition 0 (2.82 mm). The placer put the
single-stage registers near the middle or near partition 2 rather than
halfway along each bus. Every one of these paths meets the core clock at
the slow corner in sign-off (top setup slack +0.142 ns, run so_top6), so
the layout is left as it is, and the specification now gives the measured
distances. The clock trunk is the scripted one of section 6.1, with 16x
buffers about every 0.92 to 0.98 mm.

The figures are centre-to-centre Manhattan distances, not the routed wire
lengths, which were not read. The done bus's report register stands for
the whole group of ``u_done.report_*`` cells.
