.. ============================================================================
.. layout_r12_3.rst
.. Layout of release 1.2 after the defect mends
.. ============================================================================

===========================
Release 1.2 layout, run 3
===========================

The RTL with the defect mends of run defects_r12_1 was synthesized and laid
out at both levels with 8 layout threads (``make signoff-layout``), and the
sign-off command judged the timing groups of each level (``--only
slack,electrical,clocks``, 3 jobs) at 4002107.

1. Top global route
===================

The mends added 34 registers to the partition, and its outline grew by one
site to 1,818.24 x 1,198.26 um. The middle channel moved with it, and the
top's global route overflowed by 21 tracks on 10 edges at its south mouth,
at 4 and at 8 threads, where run layout_r12_2 had none::

   violation type: Vertical congestion
       srcs: ... net:u_done.report_len\[3\] net:u_done.report_len\[9\] ...
       comment: capacity:10 usage:14 congestion:4
       bbox = (3780.0000, 43.2000) - (3787.2000, 50.4000) on Layer -

The done registers, the report bus to the counter unit, a leaf of the south
clock trunk and the core reset line all entered the channel within the
120 um of the transmit-done pins. With the pins spread over 200 um, and the
gate outputs of partitions 1 and 2 kept 120 um from the middle, the top's
global route has no overflow (commit ca31cb3). Over 300 um it had none
either, with 0.08 ns less setup slack at global route.

2. Partition timing view
========================

Sign-off timed the partition at +0.075 ns, but its timing view, written
on the slow corner's parasitics, gave the core clock a minimum period of
7.183 ns, and the top's slack check failed::

   fail min_period/func/slow_1p08V_125C: -0.04347 ns (at least 0),
        u_part0/clk_core; 4 of 4 endpoints miss, by 0.1739 ns in all

The path runs from the credit unit's event head to the class table's data
input through a hold delay cell. The route repair timed the nominal
extraction (+0.186 ns) and changed nothing, while the slow corner takes
12% more capacitance. With a repair margin of 0.25 ns (commit 3ae44e8)
the view's minimum period is 7.074 ns and the router leaves no marker.

3. Results
==========

The figures are the sign-off command's, at the slow corner for setup and
slew and at the fast corner for hold.

=====================================  ================  ================
Figure                                 Partition         Top
=====================================  ================  ================
setup slack                            +0.157 ns         +0.278 ns
hold slack                             +0.132 ns         +0.112 ns
worst signal slew                      1.119 ns          0.967 ns
die                                    2,178,753 um2     11,488,410 um2
router markers                         0                 0
=====================================  ================  ================

The partition's worst slew grew from 0.989 ns (run layout_r12_2) with the
repair margin, and stays under the 1.164 ns of release 1.0.1. The logic,
layout, function and deck groups were not run here; the closing run runs
them.
