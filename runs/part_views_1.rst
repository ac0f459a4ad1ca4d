.. ============================================================================
.. part_views_1.rst
.. Partition timing views from each corner's parasitics
.. ============================================================================

==============================
Partition views, run 1
==============================

The partition's Liberty views were written from the router's nominal
extraction at every corner, while sign-off and the own checks scale the
extracted capacitance by 1.12 at the slow corner and 0.88 at the fast
corner. The top's sign-off, the flat check and the hand-off views therefore
did not read the same partition.

1. Fix
======

The abstract stage of each level now scales its final extraction into one
parasitics file per corner with the own checks' scaling script, and each
corner's view is written in a session of its own from that corner's file.
The top's views are written the same way.

2. Difference
=============

Both sets of views were written from the same routed partition (the layout
of run part_timing_1). The clock-tree path of the views, for the fastest
input slew, is given in the table below.

=====================================  ==============  ==============
Figure                                 nominal         per corner
=====================================  ==============  ==============
min clock tree path, slow              1.311 ns        1.358 ns
min clock tree path, fast              0.596 ns        0.575 ns
=====================================  ==============  ==============

The top's sign-off slack was read twice on the same routed top, once with
each set of views (``--only slack``, functional and shift modes at every
corner). The top's worst paths lie inside the top (the counter unit's
read-modify-write), so its figures did not move. The worst hold path at a
partition pin that the reports list moved by 6 ps.

=====================================  ==============  ==============
Figure                                 nominal         per corner
=====================================  ==============  ==============
top setup slack, slow                  +0.122 ns       +0.122 ns
top hold slack, fast                   +0.111 ns       +0.111 ns
listed worst hold at a partition pin   +0.118 ns       +0.124 ns
=====================================  ==============  ==============

The top of that run had been built against the per-corner views. A top
built against the nominal views was not routed for this comparison.
