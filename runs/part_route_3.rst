.. ============================================================================
.. part_route_3.rst
.. Partition clock pin inside the die and clock rule
.. ============================================================================

==========================
Partition route, run 3
==========================

The top of run top_route_1 could not reach 577 of the partition's north
pins, because the partition's ``clk_core`` pin stood 0.5 um outside its
die and the abstract's obstruction, drawn round every shape, covered the
pin row along the north edge. The routed top of run so_top1 was built
with a scratch abstract cut back to the die. This run moved the pin into
the die in the committed floorplan, rebuilt the partition and took it
through the whole sign-off run, first as run so_part7 and then from an
empty build folder by ``make signoff`` as run so_part8.

1. Cause and fix
================

The floorplan placed the ``clk_core`` pin with its centre on the north
edge, so half its shape lay outside the die. Its centre is now half the
pin's height below the edge, and the floorplan stage stops on any pin
that reaches past the die. On the old location it stopped with::

   Error: floorplan.tcl, 239 pin clk_core reaches past the die

The abstract's obstruction now spans 0 0 1737.12 1243.62, exactly the die.

With the pin inside the die, the clock trunk left it on a 53 um Metal5 run
that the router tapered to minimum width near the pin. The clock rule of
the flow passed every piece that touched a pin's reach whole, so the run
was never mended. The rule now counts only the part of a piece beyond the
nearest pin's reach, passes a narrow via stub inside a wide piece of the
same net and layer, and no longer takes an antenna diode for a clock leaf
(the diode had made the port nets look like leaf nets). The own clock
wiring check was changed the same way, and it failed the intermediate
layout with::

   FAIL: clk_core has 45.67 um of wire narrower than 2 times the minimum width

``clk_ring`` read 9.24 um narrow on the same layout. The flow's clock
rule then mended both nets in its obstruction rounds.

2. Results
==========

The table below compares the partition of run so_part5 with this run. The
two whole runs so_part7 and so_part8 gave the same figures to the last
digit at 8 layout threads.

==============================  ================  ================
Figure                          so_part5          so_part7, so_part8
==============================  ================  ================
pin past the die                0.5 um            none
abstract obstruction            past the die      the die
sign-off setup, slow            +0.370 ns         +0.168 ns
sign-off hold, fast             +0.110 ns         +0.116 ns
power                           38.80 mW          38.19 mW
cell area                       1.0515e6 um2      1.0371e6 um2
wire length                     3.852e6 um        3.761e6 um
flow setup and hold             not recorded      +0.33 ns, +0.12 ns
router violations               0                 0
clock rule, nets left           not judged        0
sign-off                        PASS, 28 checks   PASS, 28 checks
==============================  ================  ================

The own checks of run so_part8 read the clock wiring as 558 nets judged,
none off their layers and none narrow, and the partition's clock tree as
1.861 ns of insertion and 0.258 ns of skew at the slow corner, over the
0.25 ns budget (run part_skew_1 answers it). The hold-buffer check failed
on 4 delay cells that the repair's rebuffering names ``rebuffer``, a name
it did not know. It now counts them with the hold buffers (1.64% of the
cell area) and still fails on any other name.

3. Not settled
==============

Sign-off setup fell by 0.2 ns against run so_part5 on a layout that
differs by the pin's place and the clock mending. The worst path was not
compared between the two runs, since the layout of so_part5 is no longer
on the machine. The router still tapers non-default clock wires near
pins, and turning its taper off did not hold, so the flow's rule mends
them after the fact.
