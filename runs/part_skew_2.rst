.. ============================================================================
.. part_skew_2.rst
.. Partition clock skew over its budget: cause and fix
.. ============================================================================

==========================
Partition skew, run 2
==========================

The own clock tree check of closing run 7 (run own_checks_10) read the
routed partition of run layout_r12_3 at 0.296 ns of skew against the
specification's budget of 0.25 ns inside a partition::

   clock_tree part: insertion 1.909 ns (limit 2.00), skew 0.296 ns (limit 0.25), 8770 sinks
     first: g_bank[1].u_bucket.u_bank.u_macro/A_CLK
     last:  u_gate_engine.g_port[2].g_class[2].close_low_reg[20]$_DFF_PP0_/CLK
   FAIL: skew 0.296 ns over 0.25 ns

Trials ran in scratch builds from that layout's placed partition at commit
8107ee1 (the flow of 612a3ef), four threads each, and were judged by the
own check's procedure on the routed stage (extraction scaled to the slow
corner) unless the table says otherwise.

1. Cause
========

The sinks' arrivals were read at three stages of the same layout, at the
slow corner with the constraints' derates:

=====================================  ==========  ==========  ==========
Stage                                  first       last        spread
=====================================  ==========  ==========  ==========
tree built, placement estimate         1.541 ns    1.669 ns    0.128 ns
global route estimate                  1.634 ns    1.851 ns    0.217 ns
routed, extracted                      1.613 ns    1.909 ns    0.296 ns
=====================================  ==========  ==========  ==========

From the tree's estimate to the routed partition, each sink's arrival grew
by 0.044 to 0.253 ns. The growth followed the routed length of the part of
its path that lies behind a clock gate (correlation 0.64), not the whole
path's length (-0.38):

==============================  =======  ============  ==================
Wire behind the sink's gate      sinks    mean growth   latest arrival
==============================  =======  ============  ==================
none (ungated)                   3,503    0.096 ns      1.785 ns
up to 400 um                     1,329    0.095 ns      1.786 ns
400 to 700 um                    1,202    0.137 ns      1.807 ns
700 um and more                  2,736    0.155 ns      1.909 ns
==============================  =======  ============  ==================

The latest sinks were the gate engine's close-time, walk and end-time
registers. Each close-time gate drives 27 registers spread over up to
600 um along the partition's north edge, under a 4x buffer that the tree
builder put behind the gate to drive the whole branch. That buffer's net
carried 0.083 pF in the global route estimate and 0.119 pF extracted
(slow), its output slew rose from 0.155 ns (tree estimate) to 0.249 ns
routed, and its stage from 0.256 to 0.355 ns. Of the 63 clock-tree
drivers whose routed slew exceeded 0.15 ns, 62 were 4x and 8x buffers
at the heads of such gated branches.

2. Trials
=========

===============================================  ==================================================
Change (scratch build)                           Result
===============================================  ==================================================
tree of 8x and 16x buffers only                  global route spread 0.215 ns, no gain
tree skew bound 0.06 ns (from 0.12)              global route 0.174 ns, insertion 2.23 ns (> 2.0)
longest tree wire 150 and 250 um                 insertion 3.0 to 3.7 ns
register clock slew limit 0.16, 0.14, 0.13 ns    routed 0.245, 0.255, 0.281 ns (0.11: insertion 2.0 ns at global route)
router's clock tree repair on the routed         own check 0.260 ns; four rounds no better
partition, skew bound 0.15 ns
routed 4x/8x tree buffers over 0.12 or 0.15 ns   own check 0.233 to 0.251 ns
slew sized to 16x, with or without that repair
gated branches released from the clock layers    detailed route left shorts (745 extraction faults)
gated-branch 4x/8x buffers to 16x after the      threshold 0.13 ns: 0.232 ns (30 cells);
tree, where their estimated slew exceeds         0.10 ns: 0.198 ns, setup -0.08 ns (83 cells);
the threshold (detailed route, before repair)    0.08 ns: 0.183 ns, setup +0.22 ns (133 cells);
                                                 every one (209 cells): 0.198 ns, setup -0.19 ns
===============================================  ==================================================

3. Fix
======

After the tree is built, every 4x and 8x buffer inside a branch behind a
clock gate whose output slew on the placement estimate exceeds 80 ps
becomes a 16x buffer (``gated_tree_slew`` and ``gated_tree_buffer`` in
the flow settings). Those branches then lie early in the tree's estimate
by about what routing adds to them, and their delay depends less on the
routed load. The tree is otherwise as before. The route repair's first
report now times the extracted wires; it had timed none.

The main build of the change (``make signoff-layout LAYOUT_THREADS=8``,
commit 0e996ae) repeated the scratch build's routed partition exactly:

=====================================  ==============  ==============
Figure (own check, slow)               layout_r12_3    part_skew_2
=====================================  ==============  ==============
skew                                   0.296 ns        0.183 ns
insertion                              1.909 ns        1.793 ns
clock buffers set to 16x               0               133
setup slack, own extraction            +0.148 ns       +0.21 ns
=====================================  ==============  ==============

The new first and last sinks are ``u_regs.g_port[0].g_class[7].class_max[7]``
(1.610 ns) and ``u_regs.g_port[3].base_time[10]`` (1.793 ns), neither
behind a close-time gate. The sign-off figures of the new layouts stand in
the closing run that follows this record.
