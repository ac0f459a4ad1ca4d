.. ============================================================================
.. top_route_4.rst
.. Top routed from the committed scripts alone
.. ============================================================================

=====================
Top route, run 4
=====================

The routed top of run so_top1 rested on a scratch floorplan and a scratch
partition abstract, and sign-off found 862 markers of the router's checker
along the partitions' north edges. This run is the first top that
``make signoff`` built from the committed scripts in an empty build
folder, on the partition of run so_part8, and it was signed off whole as
run so_top2.

1. Cause and fix
================

The markers sat at y = 1289.4 to 1289.6 um, on the partitions' north
edges, where the partition's ``clk_core`` pin reached 0.5 um past its die
and the abstract's obstruction with it. Top wires that the router placed
against the edge touched an obstruction that the router's own view did
not hold in the same place. The partition now keeps its pin inside the
die (run part_route_3), and its obstruction ends on the die.

The committed top floorplan now has the north band of the scratch one,
with a 110 um channel under the counter memory. Without the channel,
global route overflowed by 23,904 tracks round that memory (run
top_route_1).

The balance rounds of the detailed route stage had routed the whole top
again after each round of pads. The full reroute moved the two west forks
(``clk_core_fork_w_2`` and ``clk_ring_fork_w_2``) onto about 1.7 mm of
Metal3 each, because Metal5 in the north band is taken between the
TopMetal1 via stacks of the grid every 32.8 um. The rounds now route again
only the nets that the pads cut, by incremental global route, and the
clock rule mends the top's clock nets with the partition's obstruction
rounds.

2. Results
==========

The table below compares the two whole sign-off runs of the top.

==============================  =====================  ==================
Figure                          so_top1                so_top2
==============================  =====================  ==================
floorplan and abstract          scratch                committed
router checker markers          862                    0
sign-off setup, slow            +0.212 ns              +0.259 ns
sign-off hold, fast             +0.119 ns              +0.107 ns
power, sustained workload       173.1 mW               170.1 mW
cell area                       229,643 um2            231,160 um2
crossings, equiv, rtl           fail, before fbc8dc4   pass
DRC and LVS                     pass                   pass
mutants, all and control        25/30, 12/20           26/30, 13/20
own clock wiring, top nets      2 of 272 fail          0 of 253 fail
==============================  =====================  ==================

Sign-off passed 28 checks. Its routing check failed only on the stale
pending row of the markers, with the line::

   fail pending/*: nothing fails under the pending row shp_top:routing: remove the row

The row was removed. The mutant check stays open on the control bar
(13 of 20 against 14). Global route had no overflow, and the flow's last
stage read +0.26 ns of setup, +0.10 ns of hold and no router violation.
The DRC decks took 5,817 s at 12 jobs.

3. Not checked
==============

The partition's own skew check failed on the partition under this top at
0.258 ns against 0.25 ns (run part_skew_1 answers it). The top's power and
IR drop count each partition as its Liberty view and its own run give it,
so they are estimates.
