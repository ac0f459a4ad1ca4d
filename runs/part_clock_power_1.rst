.. ============================================================================
.. part_clock_power_1.rst
.. Partition clock power with 4x leaves
.. ============================================================================

==================================
Partition clock power, run 1
==================================

Run part_skew_1 brought the partition's skew from 0.258 to 0.204 ns by
building its tree of 8x and 16x buffers alone, at a cost of 6.3 mW (38.2 to
44.5 mW at sign-off, runs so_part8 and so_part9). The routed tree of
so_part9 held 1,721 8x and 152 16x buffers, most of them leaves that drive
eight registers each. The cause named there was the chains of 2x and 4x
buffers behind clock gates, which gained up to 0.26 ns in routing.

1. Variants
===========

Three trees were built on the same placement of the re-solved outline
(run part_outline_2) and routed, with the flow's scripts at four threads.
The own clock tree check and a flow estimate of power (typical activity
of 0.1 at the inputs, slow corner, clock group of the power report) were
read on each. A fourth variant with a skew bound of 0.08 ns was also
routed.

==========================================  ==========  =========  ========  ===========
Tree                                        insertion   skew       clock     flow setup
                                                                   power     slow
==========================================  ==========  =========  ========  ===========
8x and 16x buffers (so_part9's)             1.744 ns    0.210 ns   18.6 mW   +0.254 ns
8x and 16x with 4x leaves                   2.019 ns    0.258 ns   14.9 mW   +0.161 ns
4x, 8x and 16x with 4x leaves               1.831 ns    0.235 ns   14.4 mW   +0.270 ns
the same with a 0.08 ns skew bound          2.176 ns    0.261 ns   15.7 mW   +0.104 ns
==========================================  ==========  =========  ========  ===========

With only 8x and 16x buffers above 4x leaves, the branches behind the
clock gates of the gate engine stay one 8x stage deep and fan out over
about 170 fF, and their leaves come last (``close_end_reg`` of class 4,
2.019 ns). Letting the tree use 4x buffers above the leaves as well lets
it balance those branches, and no 2x or 1x buffer enters the tree, so the
chains that part_skew_1 found do not come back. A tighter skew bound made
the tree builder add delay and missed both limits.

2. Change
=========

The partition's tree is now built of 4x, 8x and 16x buffers with 4x leaf
drivers. The routed result at eight threads in the make flow matched the
variant above exactly (insertion 1.831 ns, skew 0.235 ns).

3. Sign-off
===========

The closing run so_part10 (commit 288bbe6) signed off the partition with
this tree. The table below gives the figures that moved against so_part9.
The cell area fell with the smaller clock buffers and with the hold cells
of run part_timing_1.

==============================  ==============  ==============
Figure                          so_part9        so_part10
==============================  ==============  ==============
power, sustained workload       44.50 mW        40.11 mW
cell area                       1.0624e6 um2    1.0415e6 um2
sign-off setup, slow            +0.062 ns       +0.267 ns
sign-off hold, fast             +0.104 ns       +0.112 ns
own check skew, slow            0.204 ns        0.235 ns
own check insertion, slow       1.922 ns        1.831 ns
==============================  ==============  ==============

The partition gives back 4.4 of the 6.3 mW that the 8x and 16x tree had
cost, and stays 1.9 mW above so_part8 (38.19 mW), whose tree missed the
skew budget. Skew keeps 15 ps to its 0.25 ns budget.
