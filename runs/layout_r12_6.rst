.. ============================================================================
.. layout_r12_6.rst
.. Both levels after the window and ring node mends
.. ============================================================================

==========================
Layout, release 1.2, run 6
==========================

Both levels were built with ``make signoff-layout LAYOUT_THREADS=8`` on the
RTL of the window judgement and ring node mends (run defects_r12_2), first
at commit 99bb094 and last at commit feb8cd6, and judged with
``make own-checks``. Each build below reran the stages whose inputs had
changed.

1. Outline
==========

The mends add 16 registers (``slot_spare``) and a spare test to each
port's judgement for a done. Synthesis of the partition gave:

=============================================  ======  =========  ==========
Partition RTL                                  Cells   Registers  Area (um2)
=============================================  ======  =========  ==========
80514e9, before the mends                      47,755  8,944      1,089,777
spare on all three checks, sums with 992 ns    48,944  8,960      1,102,033
spare on all three checks, from the rests      48,634  8,960      1,100,043
spare on the judgement for a done only (kept)  48,350  8,960      1,094,871
=============================================  ======  =========  ==========

The kept RTL is the last row. Its scan cells take 938,863 um2. At the
partition's former target of 52% the outline came out at 1,820.16 x
1,202.04 um (2,187,905 um2), and the strip at 7,597.80 x 1,519.56 um
(11,545,433 um2), over the goals of 2,180,000 and 11,500,000 um2. The
outline of run layout_r12_5 had kept only 1,247 um2 below its goal, less
than the 16 registers alone take. The target is now 52.5%::

   outline: core 1808.64 x 1179.36 um, die 1817.28 x 1194.48 um
   outline: top strip 7560.00 x 1512.00 um at 5.0:1, end zones 103.6 um
   utilization at floorplan: 938863 um2 of scan cells in 1788777 um2 of rows, 52.49 %

The die is 2,170,705 um2 and the strip 11,430,720 um2. The top's power
feed points moved with its straps, so the lists of the top's sign-off
configuration were written again from the routed top (600 a rail).

2. Partition clock tree
=======================

The first build on the new outline failed the own clock-tree check of the
partition::

   clock_tree part: insertion 2.125 ns (limit 2.00), skew 0.265 ns (limit 0.25), 8786 sinks
     first: g_bank[1].u_bucket.u_bank.u_macro/A_CLK
     last:  u_regs.core_rdata[26]$_DFF_P_/CLK

Two causes were read from the clock paths (slow corner, own extraction):

- The tree builder placed the clk_core root 690 um from the clock pin
  (run layout_r12_5: 330 um) and gave it an 8x buffer, which drove
  0.406 pF to the four top branches with 0.356 ns of slew. The pin's wire
  and the root took 0.644 ns, against 0.366 ns in run layout_r12_5, where
  the root was a 16x buffer.
- The register block's answer registers, 32 behind ``u_answer_gate``, were
  fed through three 4x stages and came at 2.107 to 2.125 ns, 0.045 ns
  after every other group (99% of the sinks by 2.079 ns).

Changes were first tried on the routed database with the cells swapped
and the wires kept:

==================================================  ==========  ==========
Change (routed database, cells swapped)             insertion   skew
==================================================  ==========  ==========
none                                                2.125 ns    0.265 ns
root 16x                                            1.952 ns    0.265 ns
root 16x, the answer branch's three buffers 16x     1.910 ns    0.223 ns
root 16x, every 4x above the leaves behind a        1.907 ns    0.220 ns
gate (24 cells) 8x
==================================================  ==========  ==========

The tree stage now sets the root of clk_core to 16x and every 4x buffer
above the leaves behind a clock gate to 8x, after the 16x rule of run
part_skew_2. The rebuilt layouts (commit feb8cd6) gave:

=====================================  ==============  ==============
Figure                                 layout_r12_5    layout_r12_6
=====================================  ==============  ==============
partition skew, own check              0.183 ns        0.215 ns
partition insertion, own check         1.793 ns        1.896 ns
top skew, own check                    0.149 ns        0.169 ns
top insertion, own check               2.050 ns        2.088 ns
flat skew, own check                   0.349 ns        0.304 ns
flat insertion, own check              3.770 ns        3.823 ns
partition setup / hold, route repair   +0.25 / +0.12   +0.352 / +0.119
top setup / hold, final report         +0.25 / +0.14   +0.29 / +0.14
flat setup slow / hold fast            +0.212 / +0.095 +0.125 / +0.095
=====================================  ==============  ==============

Every own check passed (run own_checks_12). The worst clock slew is
0.297 ns in the partition and 0.300 ns at the top, and the hold buffers
take 1.26% of the partition's cell area and 3.77% of the top's. The top's
clock balance on routes used all four of its rounds in both routing
stages, and in the route repair's stage the last two rounds added and took
out two pads in turn, so the last round of each stage is judged only by
the reports and own checks that follow.
