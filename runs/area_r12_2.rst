.. ============================================================================
.. area_r12_2.rst
.. Second area pass of release 1.2 against the die goals
.. ============================================================================

============================
Partition area of 1.2, run 2
============================

Release 1.2's partition missed its die goal by 191,573 um2 after the first
area pass (run area_r12_1), with 1,033,473 um2 of scan-inserted cell area
where about 934,000 um2 fit the goal. A second pass took area out of every
unit of the partition without changing a behaviour of the Interface and
Register Manual, the done-to-grant loop, the ring access or the memories'
occupancy. The per-module synthesis for area (no timing) that chose the
changes put the selection unit at about 142,000 um2 of logic and 2,525
registers, the gate engine at 65,000 um2 and 2,518 registers, the credit
unit at 49,000 um2 and each bucket unit at 30,000 um2.

1. Changes
==========

The table below gives each group of changes with the synthesis of the
partition before and after it (``make synth-part``, line FLOW-040), each
measured on its own branch from the same start at f834d84.

==================================================  =========  ==============
Change                                              Registers  Area (um2)
==================================================  =========  ==============
start, release 1.2 after the first pass             10,225     1,171,108
window check reads the close time in its judging    -260       -16,241
cycle (stage copies and staged needs go)
deficit kept only for each class present, in        -429       -19,409
entries with order bits
classes present held once                           -32        -3,110
stamp of three cycles earlier from the stamp unit   -126       -9,618
for the credit and bucket units
ring node reads the register block's answer         -64        -5,353
register
multiplier's first stage as two 16 x 7 products     -51        -11,004
phase timer from the memory clear address,          -28        -3,275
narrower credit bounds
close times, next end and walk end as low bits      -172       -9,836
with a carry bit against the current end
search adder used in two halves, cheaper entry-0    0          -6,094
test
unused pipeline bits of the credit and bucket       -36        -2,981
units
retiring frame's class from the selection           -21        -1,452
stream banks written with a mask that keeps the     -96        -4,491
rate field
==================================================  =========  ==============

The integrated RTL (release branch at 71eca27) synthesizes as follows.

==========================================  ==============  ==============
Figure                                      Release 1.1     Release 1.2
==========================================  ==============  ==============
partition cells, synthesized                43,641          47,956
registers                                   9,552           8,910
synthesized area                            1,073,357 um2   1,089,697 um2
clock met by the estimate                   0.13 ns         0.18 ns
scan cell area at the floorplan             924,625 um2     932,974 um2
die                                         1,808.64 x      1,817.28 x
                                            1,194.48 um     1,198.26 um
die area (goal 2,180,000 um2)               2,160,376 um2   2,177,582 um2
top strip at 5:1 (goal 11,500,000 um2)      11,373,909 um2  11,488,430 um2
==========================================  ==============  ==============

The top strip is given with the channels of 25 um and the south band of 11
rows that release 1.2 needs to route (run layout_r12_2). With the
settings of release 1.1 it would be 7,560.00 x 1,512.00 um
(11,430,720 um2).

2. Checks
=========

Each branch passed the bench and coverage checks of both levels
(``--only lock,design,bench,coverage``) on its final state, and the
integrated RTL passed them again. The deficit engine, the window check and
the gate engine were also run in lockstep against their earlier RTL in
unit harnesses that the project does not keep. The second pass was
reviewed once (design review, section 2, finding A1). The mutant check of
the integrated RTL is recorded in run mutants_8.

3. Left open
============

Both die goals are met with little room: 2,418 um2 in the partition and
11,570 um2 in the strip. The synthesis estimate's slack moved between
0.01 and 0.24 ns with changes outside the path that it named, so the
figure of a single build is a weak guide. Logic that the bench cannot see
was reported for the deficit entries (two cases were added, run
mutants_8) and for the carry bits of the close-time encoding, which only a
time of day near a 2^24 or 2^27 ns boundary exercises.
