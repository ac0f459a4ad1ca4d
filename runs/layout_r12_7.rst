.. ============================================================================
.. layout_r12_7.rst
.. Both levels at 52% on the high-effort partition netlist
.. ============================================================================

==========================
Layout, release 1.2, run 7
==========================

Both levels were built with ``make signoff-layout LAYOUT_THREADS=8`` in a
build folder of their own, on the high-effort partition netlist of run
area_r12_3 with the outline at 52%, and judged with ``make own-checks``.
The first build ran on the scripts of 7ebecdd; each later build changed
the scripts as given below, and the last ran on the scripts of 39130d1
before the wording of two comments. The top was synthesized once, in
the empty build folder, so without a partition view, as every top is
synthesized since fb5b420. Figures are the own checks' (slow
corner, their own extraction scaled per corner), unless a line names the
layout stage.

1. Builds
=========

=====  ==========================================  ================  ================  ==========================
Build  Change                                      Partition         Top               Own checks
                                                   insertion, skew   insertion, skew
=====  ==========================================  ================  ================  ==========================
1      none                                        1.873, 0.316 ns   1.975, 0.149 ns   partition skew and top
                                                                                       clock layers fail
2      every rule change behind a gate set back    1.900, 0.310 ns   2.091, 0.186 ns   the same two fail
       where its sinks came before the tree's
       earliest
3      only the 8x changes set back                1.877, 0.272 ns   .                partition skew fails
4      pads before early leaves on the routes,     1.877, 0.242 ns   2.081, 0.171 ns   top clock layers fail
       0.20 ns
5      pads at 0.18 ns; clock trunks routed        1.877, 0.239 ns   2.180, 0.219 ns   all pass
       ahead of the signals at the top
6      pads at 0.16 ns                             1.877, 0.207 ns   2.103, 0.094 ns   top clock layers fail
7      diodes beside pads on trunks at the top;    1.877, 0.207 ns   1.949, 0.143 ns   all pass
       trunks routed with the signals again
=====  ==========================================  ================  ================  ==========================

Build 3 rebuilt the partition alone, and build 7 the top alone, on the
partition of build 6.

2. Partition clock tree
=======================

On the high-effort netlist the partition's tree came out 0.316 ns wide
against its budget of 0.25 ns. Its placement estimate, read at each step
of the tree stage in a scratch copy of it, gave:

==========================================  =================  ==========
Step                                        Sinks, ns          Spread
==========================================  =================  ==========
tree as built                               1.550 to 1.725     0.175 ns
16x and 8x rules behind gates               1.484 to 1.729     0.245 ns
16x rule alone                              1.520 to 1.729     0.208 ns
8x rule alone                               1.467 to 1.725     0.258 ns
==========================================  =================  ==========

The 8x rule had set the three levels above the leaves of
``u_regs.g_port[1].u_base_gate`` (64 registers) to 8x, which put them
0.066 ns ahead of the tree's earliest sink. Build 2 set back every rule
change whose sinks then came before the tree's earliest, 4 buffers among
them two 16x: the 30 registers of ``u_regs.g_port[1].g_class[3]`` then
came 0.26 ns later after routing than their estimate (1.890 to 1.900 ns
against 1.631 to 1.637 ns), since their branch's head drove a slew of
0.354 ns at 4x. Build 3 set back only the 8x changes (2 buffers), which
left the estimate at 1.528 to 1.747 ns, and the routed tree at 1.605 to
1.877 ns (0.272 ns).

On the routes the ungated branches came 0.01 to 0.12 ns after their
estimate, and the gate branches whose gate drives its leaves directly
0.13 ns: the latest sinks were the drop counters' registers and
``u_gate_engine.g_port[3].current_end_reg``, behind their gates, and the
earliest were ungated leaves of bank 1's bucket. The route repair stage
now pads, after its repair, each leaf buffer whose first sink comes more
than a balance skew before the tree's last sink on its own nominal
extraction, and routes the pads (46480f3):

=====  ============  ====  ==================================  ============
Build  Balance skew  Pads  Stage's sinks after the pads         Own check
=====  ============  ====  ==================================  ============
4      0.20 ns       22    1.654 to 1.856 ns                   0.242 ns
5      0.18 ns       80    1.658 to 1.856 ns                   0.239 ns
6, 7   0.16 ns       191   1.683 to 1.864 ns                   0.207 ns
=====  ============  ====  ==================================  ============

The own check reads up to 0.06 ns more than the stage aims at, so the
balance skew is 0.16 ns.

3. Top clock layers
===================

Builds 1, 2, 4 and 6 each left one fork of the top's clock trunks off its
layers: ``clk_ring_fork_e_2_out`` (1,819.63 and 1,823.16 um off Metal4 to
TopMetal1), ``clk_core_fork_e_2_out`` (1,846.51 um) and
``clk_core_south_w_4_out`` (1,796.51 um), each a 0.9 mm fork whose loads
were 1x clock balance pads. In the routing logs of builds 1 and 6, the
detailed router reported and cured one or two antenna violations in
every round of the clock rule's mend, and the fork was off its layers
after each; the log of build 4 was not kept. Two changes were tried and
not kept:

- build 4 routed a net that failed the mend a second time globally again
  before the detailed route: the fork stayed off its layers in all eight
  rounds;
- builds 5 and 6 had the router route the clock trunks ahead of the
  signals: build 5 passed and build 6 failed on the south fork, after the
  same antenna cure.

Build 7 puts an antenna diode beside each pad whose input hangs on a
trunk, and takes it out with its pad (39130d1). No net left the clock
layers in any routing pass of the top, and the clock-layer check passed
on 197 nets. Whether the diodes hold in every build is shown by this
build and the closing run only.

4. Build 7
==========

Every own check passed:

=====================================  ==============  ==============
Figure                                 layout_r12_6    build 7
=====================================  ==============  ==============
partition insertion, skew              1.896, 0.215    1.877, 0.207
top insertion, skew                    2.088, 0.169    1.949, 0.143
flat insertion, skew                   3.823, 0.304    3.711, 0.344
flat setup slow / hold fast            +0.125 / +0.095 +0.148 / +0.062
worst clock slew, partition / top      0.297 / 0.300   0.253 / 0.204
hold buffers, partition / top          1.26% / 3.77%   1.43% / 3.82%
clock nets judged, partition / top     528 / 218       735 / 197
=====================================  ==============  ==============

The partition's route repair stage read setup +0.29 ns and hold +0.08 ns
on its nominal extraction after the pads. The sign-off command's slack,
electrical and clocks checks (``--only``) passed on both levels: setup
+0.191 ns and hold +0.076 ns in the partition, +0.330 ns and +0.114 ns
at the top. The partition's hold is 0.036 ns less than in closing run 9,
as the pads delay the launch of the registers behind them as well as
their capture.
