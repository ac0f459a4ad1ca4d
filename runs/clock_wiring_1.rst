.. ============================================================================
.. clock_wiring_1.rst
.. Clock rule kept on the routed partition
.. ============================================================================

======================
Clock wiring, run 1
======================

The own check of the clock wiring failed the routed partition of run
part_next_1 (``CANDIDATES`` 4) on 18 nets above the leaves, although all
656 of them carried the clock rule and the router's layer range::

   clock_layers part: 656 nets judged, 11 off their layers, 14 with narrow wire

This run found the cause on a copy of that layout, changed the
partition's detailed route stage and ran the stage again from the same
global routes.

Diagnosis
=========

The failing wire of the 18 nets is of two kinds, which the table below
gives. Every piece lies 7.9 um or more from a pin of its net, so none of
it is pin access, and no failing net lacks the rule.

====================  ======  ==================================  ==========================
Kind                  Pieces  Shape, all 0.2 um wide              Gap to the nearest power
                                                                  pad on Metal4 or Metal5
====================  ======  ==================================  ==========================
off the clock layers  56      Metal2 runs of up to 4.4 um with    up to 0.85 um for 49,
                              Metal3 stubs, 80 um in all          up to 2.6 um for the rest
narrow                40      Metal5 wrong-way jogs and stubs of  up to 0.43 um
                              0.2 to 2.0 um, 22 um in all
====================  ======  ==================================  ==========================

Each TopMetal1 strap reaches the Metal1 rails of its supply through a
stack of vias every 7.56 um, with a pad of 4.0 x 0.44 um on each of
Metal2 to Metal5. The straps of the two supplies alternate every
16.4 um. A wire of the rule (0.40 um wide, 0.42 um from its neighbours)
cannot pass such a pad on the nearest Metal4 track beside the strap, nor
on the Metal5 tracks within about 0.9 um of the rail. Where no other
track is free nearby, the router gives up the rule rather than take a
longer way. It either dives under the pad on Metal2 and Metal3, where
the rule has no entry and the minimum width and spacing hold, or draws
the piece at the minimum width.

The net ``clknet_0__01200_`` (below the clock gate of port 3, class 3 in
the selection logic) shows both. It runs down Metal4 at x = 1474.56 um,
0.24 um from the pads of the strap at x = 1472.12 um, and dives to
Metal2 for 4.4 um under the pad at y = 638.82 um. Further east it runs
along Metal5 at y = 589.26 um into the stack at x = 1488.52 um and steps
up to the next free track with a 1.68 um jog across Metal5, of which
1.47 um is 0.2 um wide.

A net routed again from the same guides takes the same path. The old
stage found 35 nets after the first route, and 32, 20 and 19 after its
three reroute rounds. Five trials on the routed layout did no better
with the 18 nets: routed first and without timing (16 left), with wires
allowed off the tracks (15), with new global routes (18), and together
with their 231 neighbouring trunk nets (32). Metal4 as the lowest layer
of the reroute gave 15,145 violations and was stopped. The router's own
lines are kept in the tools folder.

Fix
===

The partition's detailed route stage now covers each faulty piece with
a routing obstruction of the same size on the same layer before its net
is routed again. The obstructions of earlier rounds stay, so a net
cannot go back to a place where it failed. Since each piece is the net's
own wire, no other wire touches an obstruction. After at most 20 rounds
the obstructions are deleted and the stage is saved. Obstructions grown
by twice the layer's spacing were tried as well and did worse (12 and 21
nets still failing when stopped after seven and six rounds), because
they pushed other clock nets off their tracks. The stage now judges the
wire as the check does, so the pin of the ``clk_ring`` port counts as a
pin, which the old count had missed.

On this layout the first route left 34 nets, and the rounds left 24,
11, 3, 1, 1, 1, 2 and then none, with 486 pieces blocked on the way. The
changed stage was also run on the partition that the committed scripts
rebuilt meanwhile (same netlist, a slightly different layout). Its
rounds went the same way, and its check passed too.

While this run went on, the flow began to read the cut layers'
resistance from the technology LEF, and a repair stage on the extracted
routes was added after detailed routing. With that extraction the first
route of the same global routes left 28 nets, and the rounds left 16, 8,
8, 2, 2, 3, 2, 1, 1, 1 and then none after the twelfth, with 259 pieces
blocked. The limit of 20 rounds leaves room for that tail. The stage
then took 1.8 minutes to its routed database, against 1.0 minutes for
the old one.

Results
=======

The table below compares the routed partition of part_next_1 with the
same global routes through the changed stage. Clock and timing figures
come from the flow's extraction. The own tree and slew checks use their
own scaled parasitics, and the table gives their slow corner. The slew
check passed in every corner and mode, and the tree check passed.

===============================  ===============  ===============
Figure                           part_next_1      This run
===============================  ===============  ===============
nets off Metal4 and Metal5       11               0
nets with narrow pieces          14               0
clock wire off the layers        80 um            0
router violations                0                0
antenna violations               0                0
clk_core insertion, flops        1.657-1.864 ns   1.657-1.869 ns
spread over flops                0.207 ns         0.213 ns
SRAM clock pins                  1.679-1.708 ns   1.679-1.709 ns
own check, insertion and skew    1.950, 0.219 ns  1.954, 0.223 ns
own check, slew of tree pins     0.300 ns         0.306 ns
own check, register pin slew     0.165 ns         0.165 ns
setup, flow extraction           +0.357 ns        +0.361 ns
hold, flow extraction            +0.075 ns        +0.065 ns
===============================  ===============  ===============

The clock wiring check now reads::

   clock_layers part: 656 nets judged, 0 off their layers, 0 with narrow wire
   clock_layers: PASS

The second table repeats the comparison with the cut layers'
resistance, for the old stage, the changed stage, and the changed stage
followed by the repair stage. The changed stage also gives the latest
flop its clock 0.06 ns earlier, where the old stage's 2.003 ns was over
the partition's 2.0 ns.

===============================  ===============  ===============  ===============
Figure                           Old stage        Changed stage    With repair
===============================  ===============  ===============  ===============
nets off Metal4 and Metal5       4                0                0
nets with narrow pieces          19               0                0
router violations                0                0                0
clk_core insertion, flops        1.711-2.003 ns   1.709-1.941 ns   1.709-1.942 ns
spread over flops                0.292 ns         0.232 ns         0.233 ns
SRAM clock pins                  1.741-1.772 ns   1.743-1.773 ns   1.743-1.773 ns
setup, flow extraction           +0.295 ns        +0.290 ns        +0.294 ns
hold, flow extraction            -0.061 ns        +0.027 ns        +0.117 ns
===============================  ===============  ===============  ===============

Failed or unchecked
===================

On the first extraction the worst hold fell by 0.010 ns, to +0.065 ns at
the scan input of ``u_gate_engine.g_port[0].g_class[4].close_end_reg[11]``.
Sign-off and the DRC and LVS decks were not run on the new layouts, and
the own tree and slew checks only on the first extraction. The router's
own check of the final layouts found no violation and no antenna fault,
and the layouts hold no obstruction. The repair stage as committed
stops in the partition, because its hook reads a setup margin that only
the top's stage sets, so it was run here with the partition's setup
margin of 0 ns. Its own count of the clock rule read 1 net, the
``clk_ring`` port's pin access, which the check passes. The top's
detailed route stage still reroutes its clock nets the old way.
