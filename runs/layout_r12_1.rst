.. ============================================================================
.. layout_r12_1.rst
.. First layout of the release 1.2 RTL at both levels
.. ============================================================================

===========================
Release 1.2 layout, run 1
===========================

The release 1.2 RTL, model and testbench (as at 83617d7, on the release
branch at f834d84) were synthesized and laid out at both levels with the
flow of the main line, including the scan-enable tree built by region
(record scan_enable_1), at 4 layout threads: ``make part-layout``,
``make synth-top`` and ``make top-layout``. The sign-off command then
judged each level's timing and placement groups alone
(``--only corners,parasitics,slack,clocks,electrical,placement,goals``,
4 jobs). The function, logic, layout and deck groups were not run, and the
top's power sources in its configuration were not updated to the new
outline, so ``make top-layout`` stopped at its last step (top-sources)
after writing the routed top.

1. Results
==========

Both levels routed with no router violation. Global route left 2 tracks
of overflow on 2 edges in the partition and none at the top. The figures
below are the sign-off command's, at the slow corner unless stated.

=============================================  ==============  ==============
Figure                                         Partition       Top
=============================================  ==============  ==============
setup slack, worst mode and corner             +0.366 ns       +0.216 ns
hold slack, worst mode and corner              +0.103 ns       +0.108 ns
worst signal slew                              0.948 ns        1.088 ns
slew target of the release                     1.164 ns        1.177 ns
worst scan-enable slew, flow's routed report   0.386 ns        0.211 ns
clock slew at registers, typical               81.6 ps         .
die                                            2,371,573 um2   12,304,098 um2
die goal                                       2,180,000 um2   11,500,000 um2
=============================================  ==============  ==============

The top's bench figures (done-to-grant cycles and grant interval) are
goals of its configuration that only a bench run measures, so the goals
group of this partial run reported them as not measured.

2. Findings
===========

The worst signal slew of both levels lies below the release's target,
and neither is on the scan-enable tree: the partition's is on a repair
buffer's input (``rebuffer11588/A``), the top's on ``rebuffer2276/A``.
The region tree, measured so far only on release 1.1's RTL, holds its
worst slew under 0.4 ns with release 1.2's registers. Setup and hold are
met at every corner in both modes at both levels.

Both die goals are still missed, as the outline follows the scan-inserted
cell area of 1,033,473 um2 (run area_r12_1). Timing and slew leave room,
so the area can come back without a change of the flow.
