.. ============================================================================
.. layout_r12_2.rst
.. Layout of release 1.2 after the second area pass
.. ============================================================================

===========================
Release 1.2 layout, run 2
===========================

The release 1.2 RTL after the second area pass (run area_r12_2) was
synthesized and laid out at both levels at 3 and 4 layout threads, and the
sign-off command judged each level's logic, layout and timing groups
(``--only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,
antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,goals``, 4 jobs) on the release branch at 71eca27. The function
groups, the deck checks (drc, lvs) and the gate-level simulation were not
run here.

1. Cause and fix
================

The smaller partition narrows the strip from 7,843.68 um to about 7,560
um. With the top's settings of release 1.1 (channels of 21 um, a south band
of 10 rows) global route overflowed by 17 tracks on 10 edges of the middle
channel's south mouth, where the ``mac_done`` report bus climbs from the
middle of the south band to the counter unit in the north band beside the
clock, reset and scan-enable trees of the band::

   violation type: Vertical congestion
       comment: capacity:17 usage:21 congestion:4
       bbox = (3787.2000, 43.2000) - (3794.4000, 50.4000) on Layer -

Channels of 25 um, the requirements' limit, left 6 tracks of overflow,
under the flow's gate of 10, but the route repair then left 21 short
markers on Metal2 and Metal3 in the south band, beside a column of done
registers placed under the partition's pins and a clock balancing pad.
Channels of 28 um routed clean but break the limit and were not kept. A
south band of 11 rows with channels of 25 um gave no overflow at the top,
and no router marker at either level. The partition's global route left
2 tracks of overflow on 2 edges, as in run layout_r12_1, which detailed
routing cleared. The strip stays within its goal.

=====================================  =========  ==========  ===========
Top settings                           Overflow   Markers     Strip (um2)
=====================================  =========  ==========  ===========
channels 21 um, 10 rows                17 tracks  not routed  11,430,720
channels 25 um, 10 rows                6 tracks   21          11,430,720
channels 28 um, 10 rows (over limit)   0          .           11,488,430
channels 25 um, 11 rows                0          0           11,488,430
=====================================  =========  ==========  ===========

2. Results
==========

Every group that ran passed at both levels, but for the top's bench goals,
which only a bench run measures. The figures are the sign-off command's,
at the slow corner unless stated.

=============================================  ==============  ==============
Figure                                         Partition       Top
=============================================  ==============  ==============
setup slack, worst mode and corner             +0.126 ns       +0.202 ns
hold slack, worst mode and corner              +0.112 ns       +0.116 ns
worst signal slew (target 1.164 / 1.177 ns)    0.989 ns        0.953 ns
clock slew at registers, typical               81.6 ps         62.9 ps
clock latency and skew                         1.780, 0.218    3.726, 0.136
                                               ns              ns
power, sustained workload, typical             37.97 mW        17.92 mW, own
                                                               logic
static IR drop                                 0.021%          0.057%
die (goal 2,180,000 and 11,500,000 um2)        2,177,574 um2   11,488,400 um2
=============================================  ==============  ==============

The partition's power fell from 40.2 mW in release 1.1 (so_part15) with
642 fewer registers. The crossings check passed with the ring node's new
source register (``u_regs.core_rdata``).
