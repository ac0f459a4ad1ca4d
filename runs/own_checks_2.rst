.. ============================================================================
.. own_checks_2.rst
.. Own checks on the routed partition and top
.. ============================================================================

=====================
Own checks, run 2
=====================

``make own-checks``, ``make scan-sim`` and ``make xprop`` ran on the
partition of run so_part5 and the top of run so_top1, which are the
layouts of the recorded sign-off runs. Extraction now takes the
technology LEF's cut resistance, and the corner files scale capacitance
by 1.12 and 0.88 with resistance nominal, as sign-off does.

Every check passed except the clock wiring of the top::

   FAIL: clk_core_fork_w_2_out has 260.92 um of wire off Metal4/Metal5/TopMetal1 away from its pins
   FAIL: clknet_0_clk_core_south_we_1_out has 0.76 um of wire narrower than 2 times the minimum width
   clock_layers top: 272 nets judged, 1 off their layers, 1 with narrow wire

The top's detailed route still has the plain reroute of such nets, and not
the obstruction rounds that cleared the partition (run clock_wiring_1).
That fix is not yet carried to the top.

The top's build folder held no stitch report, because its stages were
copied from a scratch folder. The scan shift simulation of the top ran
with the stitch report of an earlier stage run of the same floorplan
(top_gap2). The simulation traces every chain in the routed netlist and
compares it with that report, and the chains agreed.

=======================================  ====================  ==========
Check                                    Figure                Limit
=======================================  ====================  ==========
clock tree, partition, slow              1.979 ns, 0.228 ns    2.0, 0.25
clock tree, top, slow                    2.338 ns, 0.153 ns    2.8, 0.25
clock tree, flat, slow                   4.142 ns, 0.287 ns    5.1, 0.6
clock slew, partition slow / fast        0.332 / 0.130 ns      0.6
clock slew, top slow / fast              0.210 / 0.087 ns      0.6
flat timing, slow func setup             +0.209 ns             0
flat timing, fast func hold              +0.092 ns             0
hold buffers, partition / top            2.22 % / 5.33 %       10 %
clock wiring, partition                  0 of 731 nets         0
clock wiring, top                        2 of 272 nets         0
scan shift, partition / top              8 / 9 chains pass     every chain
four-state, routed netlists              no unknown output     none
=======================================  ====================  ==========

The register and SRAM clock pin limit of 0.2 ns at the slow corner is
held by the clock slew check's pin class. The partition's insertion delay
lies 21 ps inside its budget.
