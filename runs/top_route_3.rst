.. ============================================================================
.. top_route_3.rst
.. Routed top through sign-off's timing and layout groups
.. ============================================================================

=====================
Top route, run 3
=====================

The top was rebuilt from its floorplan on the partition routed at 06:26,
with the scratch floorplan and the run-time partition view of run
top_route_1, and taken through the clock tree, global route, detailed
route and repair stages of the repository. Sign-off's timing and layout
groups were run on it from a scratch copy of the top's configuration that
points at the scratch folder, and the project's own checks on the same
layout copied to ``build/top``.

Cause and fix
=============

The runs before this one met sign-off's timing but failed on the reset
lines. A kept line's head in the south band hangs on its driver in the
north band, which sign-off read at 1.22 ns of slew, and moving loads to
their own band's line had left two line repeaters without a load, which
the own checks failed as unextracted drivers. Such a drop now gets a
repeater halfway in the nearest channel, and repeaters left without a
load are removed. The routed repair now runs below 0.4 ns of flow setup
slack and aims at 0.35 ns, after a path across the strip read 0.5 ns
slower at sign-off than in the flow, and it keeps the trunks on their
layers when it routes them again.

Results
=======

Sign-off passed all 15 checks of the timing and layout groups. The table
below gives its figures.

==============================  ================
Figure                          Value
==============================  ================
die                             7,787 x 1,557 um
placed cells                    13,081
cell area                       229,643 um2
setup, slow corner              +0.212 ns
hold, fast corner               +0.119 ns
setup, typical corner           +1.845 ns
clk_core latency (registers)    3.792 ns
clock skew (registers)          0.087 ns
port skew                       0.053 ns
clock slew, typical             67 ps
IR drop                         0.063% (0.75 mV)
power                           17.9 mW
router violations               0
global route overflow           0
==============================  ================

The own checks read as follows on the same layout::

   clock_tree top: insertion 2.338 ns (limit 2.80), skew 0.153 ns (limit 0.25), 1637 sinks
   clock_tree flat: insertion 4.142 ns (limit 5.10), skew 0.287 ns (limit 0.60), 39145 sinks
   hold_buffers top: 12238 um2 in 1260 cells, 5.33 % of 229643 um2 (limit 10 %)
   clock_slew top slow func: worst 0.210 ns, 0 of 3050 pins over the limit
   flat_timing slow func: setup 0.209 ns, hold 0.282 ns
   flat_timing fast func: setup 2.693 ns, hold 0.092 ns
   FAIL: clk_core_fork_w_2_out has 260.92 um of wire off Metal4/Metal5/TopMetal1 away from its pins
   clock_layers top: 272 nets judged, 1 off their layers, 1 with narrow wire

Clock slew and flat timing passed at every corner and mode, and every
check failed on its bad input. The clock wiring check fails on one fork
net: its global route is on Metal5, and the detailed router still takes
261 um of it on Metal3 in the north band, in every run. The check also
passes a long off-layer piece that touches a pin's reach, so a 1.6 mm
Metal3 run of a clock ring fork seen in an earlier run was not counted.

Not checked
===========

The decks were started once and stopped after 11 minutes, when the extra
rules took 33 GB with the machine's memory nearly spent, so DRC and LVS
are unchecked. The figures rest on the partition's Liberty views for the
partitions, and its power is only what those views give, so power and IR
drop are estimates. Results moved by up to 0.3 ns of setup between
routes of the same scripts. The layout rests on the scratch floorplan and
partition view named in run top_route_1, so ``make top-layout`` from a
clean checkout does not build it until both changes land.
