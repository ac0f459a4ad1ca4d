.. ============================================================================
.. part_skew_1.rst
.. Partition clock skew over its budget after routing
.. ============================================================================

==========================
Partition skew, run 1
==========================

The own clock tree check of run so_part8 failed the routed partition on
skew, with the own extraction at the slow corner::

   clock_tree part: insertion 1.861 ns (limit 2.00), skew 0.258 ns (limit 0.25), 9378 sinks
     first: g_bank[1].u_bucket.rate_3[6]$_DFF_PP0_/CLK
     last:  u_gate_engine.g_port[3].current_end_reg[5]$_DFF_PP0_/CLK
   FAIL: skew 0.258 ns over 0.25 ns

The tree builder had reported 133 ps of skew on estimated wires, and the
router's own extraction read 240 ps on the routed tree.

1. Cause
========

The clock paths of the two registers were read on the routed partition
with its extraction. The last register sits behind a clock gate, under a
chain of three small buffers that the tree builder had put behind the
gate, and the first one under five stages of 8x and 16x buffers:

=================================  ==========  ======================
Stage                              Cell        Delay, routed
=================================  ==========  ======================
gate to first buffer               buf_4       0.211 ns
second level                       buf_4       0.279 ns
leaf                               buf_2       0.239 ns
main-tree stages                   buf_8/16    0.153 to 0.313 ns
=================================  ==========  ======================

The small buffers drive routed wires with the clock rule's vias from
Metal1 to Metal4, whose load the estimate undercounts, so the gated
branches gained up to 0.26 ns in routing against about 0.14 ns elsewhere.
Two other attempts did not help. A larger skew bound for the tree builder
(0.24 ns) let it spend skew on purpose, and the tree came out at 255 ps
before routing. The router's clock-tree repair on the routed partition
undid its own round, which read 279 ps against 240 ps.

2. Fix and results
==================

The partition's tree is now built of 8x and 16x buffers alone. The table
below gives the scratch build of this change against run so_part8.

==============================  ==============  ==============
Figure                          so_part8        part_skew_1
==============================  ==============  ==============
tree skew, estimated wires      133 ps          82.5 ps
own check skew, slow            0.258 ns        0.204 ns
own check insertion, slow       1.861 ns        1.922 ns
flow setup and hold             +0.33, +0.12    +0.26, +0.12
clock buffers created           1,820           1,873
router violations               0               0
==============================  ==============  ==============

The insertion delay keeps 78 ps to its 2.0 ns budget.

3. Sign-off
===========

The partition was rebuilt with this change and signed off whole as run
so_part9, which passed all 28 checks. The own checks of the same layout
(run own_checks_3) agree with the scratch build. The table below gives
the figures that moved.

==============================  ==============  ==============
Figure                          so_part8        so_part9
==============================  ==============  ==============
sign-off setup, slow            +0.168 ns       +0.062 ns
sign-off hold, fast             +0.116 ns       +0.104 ns
power, sustained workload       38.19 mW        44.50 mW
cell area                       1.0371e6 um2    1.0624e6 um2
own check skew, slow            0.258 ns        0.204 ns
own check insertion, slow       1.861 ns        1.922 ns
clock slew, slow                0.244 ns        0.253 ns
hold buffers                    1.64%           1.92%
clock nets judged, faulty       558, 0          683, 0
==============================  ==============  ==============

The larger clock buffers cost 6.3 mW of the partition's power, about 16%,
and the sign-off setup slack fell by 0.11 ns. The path behind the new
worst setup slack was not read in this run.
