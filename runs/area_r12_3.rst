.. ============================================================================
.. area_r12_3.rst
.. Partition area for an outline at 52% utilization
.. ============================================================================

============================
Partition area of 1.2, run 3
============================

The requirements (item 8, Floorplan) start the partitions at 52%
utilization. With the window and ring node mends the partition's scan
cells took 938,863 um2, and the outline solved at 52% came to 1,820.16 x
1,202.04 um (2,187,905 um2) in a strip of 11,545,433 um2, over both die
goals (run layout_r12_6), so the layout had been built at 52.5%. This run
looked for the cell area that an outline at 52% needs without a change of
the RTL, whose function and mutant draws then stay as they are.

1. Need
=======

The partition's die is its core with fixed margins, so at a fixed
utilization it follows the scan cell area. At 52% the die goal of
2,180,000 um2 asks for about 4,000 um2 less of scan cells than 938,863 um2;
the strip's goal asks for less, since the strip loses a row of height as
soon as the solved height falls below 1,183.14 um (floorplan equations of
the Issoire-SHP Specification, section 5.1).

2. Synthesis builds
===================

The RTL and constraints of 7ebecdd were synthesized with copies of the
synthesis script that differ only in the options of the synthesis
command (3 threads each, in a scratch folder). Figures are the
tool's closing lines: cells, area with the macros, the clock's spare by
its layout estimate, and the worst slack of the unrepaired netlist with
ideal clocks.

==============================  ======  ===============  ===========  ==========
Options                         Cells   Area (um2)       Estimate     Unrepaired
==============================  ======  ===============  ===========  ==========
default (medium effort)         48,350  1,094,870.6      +0.10 ns     -0.83 ns
goal area                       48,350  1,094,870.6      +0.10 ns     -0.83 ns
high effort                     47,137  1,086,089.7      +0.02 ns     -1.29 ns
high effort, goal area          47,160  1,087,266.1      +0.007 ns    -1.10 ns
high effort, seed 1             47,236  1,087,166.2      +0.02 ns     -0.92 ns
high effort, seed 2             47,315  1,088,541.2      +0.01 ns     -1.00 ns
maximum effort                  47,137  1,086,089.7      +0.02 ns     -1.29 ns
==============================  ======  ===============  ===========  ==========

At the goal of area the tool kept its balanced build, which came out the
same as the default. At maximum effort it kept the build of high effort.
The two seeds were drawn to see the spread that the build order gives
(0.1% of area) and are not used. The partition is synthesized at high
effort with the default seed (ab22d2d); the top keeps the default. The
register count stays 8,960, so the whole gain lies in the logic, and the
estimate's latest path moved from the bucket multiplier to the selection's
lead-time step (``time_now`` to ``u_select.step2_lead_time``).

3. Outline
==========

``make synth-part`` and ``make part-floorplan`` on the high-effort netlist
at 52%::

   outline: N 2130905 um2 (rows 1788594, macros and halos 342311), q 332.64 um, r 318.20 um
   outline: strip root 1178.06 um, least height 816.48 um, core height 1179.36 um
   outline: top strip 7560.00 x 1512.00 um at 5.0:1, end zones 103.6 um
   outline: core 1808.64 x 1179.36 um, die 1817.28 x 1194.48 um
   utilization at floorplan: 930069 um2 of scan cells in 1788777 um2 of rows, 51.99 %

The die is 2,170,705 um2 and the strip 11,430,720 um2, the outline that
run layout_r12_6 had at 52.5%, now at 51.99%. ``make equiv-part`` proved
the new netlist equal to the RTL.

4. Left open
============

The high-effort netlist spares the clock by 0.02 ns in the estimate,
against 0.10 ns at medium effort, and its unrepaired worst path is 0.46 ns
longer. The layouts built on it are recorded in run layout_r12_7.
