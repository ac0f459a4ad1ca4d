.. ============================================================================
.. eco_part_1.rst
.. First ECO runs on the routed partition of release 1.0.1
.. ============================================================================

=================================
Partition ECO, runs 1 to 6
=================================

The ECO of release 1.1 (Issoire-SHP Specification, section 13) was built up
on the routed partition of closing run 4 (commit 2d05aba) in six runs of the
ECO stage, each judged by the sign-off command with ``--only frozen,slack``
or wider. This record gives what each run decided. All runs used eight
threads.

1. Which registers change
=========================

The first plan compared every endpoint's fan-in cone between the released
netlist and the patched one, structurally, with buffers and drive strengths
ignored. It found 15,128 of 30,320 endpoints changed, reset pins and gate
engine registers among them::

   endpoints compared   30320
   endpoints changed    15128

A new synthesis is not local: buffer trees, inverter pairs and the mapping
of unchanged logic differ throughout the netlist, although synthesis of the
same RTL repeats byte for byte. The equivalence checker, run on the two
synthesized netlists with registers paired by name, settled the question::

   Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give,
   16 compare points seem to differ and 0 are not decided

and named the registers ``slot_fits_done`` of the ports among them. The plan
now takes the changed registers by name from ``eco/registers.txt`` (the 16
``slot_fits_done`` registers, pin D), and the sign-off run's equivalence
check proves every register of the ECO's netlist equal to the patched
netlist, which it did in every run from run 3 on.

2. Mapping of the carried cones
===============================

With the cones synthesized under the release's settings, the 1,742 new
gates and 428 removed gates gave, at placement and with every other cell
held:

=======================================  ===============  ===============
Worst ECO endpoint, estimate             Before repair    After repair
=======================================  ===============  ===============
mapping of the release                   -2.98 ns         -0.114 ns
1.0 ns more uncertainty in the ECO's     -2.38 ns         +0.043 ns
synthesis
=======================================  ===============  ===============

The release's synthesis maps the close-time difference and the need's
compare as slow carry chains, because its estimate saw them meet the clock,
and the flow's repair had rebuilt them with every cell free to move. Held
cells leave the ECO's repair only the new gates. The ECO's synthesis
(``tools/synth_eco.tcl``) therefore adds 1.0 ns of setup uncertainty to
``clk_core``, which gave faster carry structures. At 1.6 ns the estimate
was no better (-0.187 ns after repair, 1,828 gates).

3. Hold repair on the extracted routes
======================================

The first route run repaired hold with the release's margin of 0.10 ns. The
repair's own extraction read the release's paths at 0.090 ns and padded them,
and 1,106 hold buffers were added around paths that the ECO had not
touched::

   [INFO RCX-0910] Routed: setup slack -0.322, total -2.308, hold slack 0.090, ...
   [INFO RSZ-0032] Inserted 1106 hold buffers.

Sign-off had judged those paths at 0.1115 ns in closing run 4. The ECO's
route stage now repairs hold to 0.05 ns, which padded 8 to 9 paths of the
new logic, and sign-off read hold at 0.1115 ns again.

4. Held cells
=============

With the held cells locked only around legalization, the sign-off command's
frozen check failed::

   fail clock_tree: 1 changes: clkbuf_leaf_216_clk_core (was ... at 489.6 994.14 MX,
        is ... at 489.12 994.14 MX)
   fail placement: 458 changes: _36322_ (was 521.76 1028.16 R0, is 522.72 1028.16 R0), ...

Setup repair moves cells off the most sagging rails and makes room for the
cells that it sizes up. Every cell of the release is now locked and held by
dont_touch from the first legalization to the end of each repair, in both
stages, and the next run moved none::

   fail placement: 428 changes: _39744_ (removed), _50031_ (removed), ...

The 428 removed cells are the placement exceptions of the ECO's sign-off
configuration (``signoff/shp_part_eco.removed.toml``, which
``make eco-part-except`` holds to the stage's list).

5. Setup at sign-off
====================

The repair stages read setup on their own estimates and extraction, which
sign-off reads lower. The runs are given in the table below.

===  ====================  ====================  ====================  ===================
Run  Placement margin      Route repair margin   Repair's last read    Sign-off, slow
===  ====================  ====================  ====================  ===================
4    0.1 ns                0.0 ns                +0.015 ns             +0.058 ns
5    0.4 ns                0.25 ns               +0.255 ns             -0.109 ns
6    0.4 ns                0.5 ns                +0.341 ns             +0.127 ns
===  ====================  ====================  ====================  ===================

Run 6 is the stage as committed. Its sign-off run passed lock, size,
placement, structure, grid, antenna, crossings, equiv, parasitics,
electrical, slack, macros, corners, frozen, constrained, clocks, exceptions
and sdc, with setup 0.127 ns at the slow corner, where release 1.0.1 had
0.267 ns, and hold 0.1115 ns at the fast corner, as before. The worst setup
path runs into ``slot_fits_done``, through the new cone. The ECO added 2,091
cells, removed 428, moved and resized none, and rerouted 5,526 nets. The
LVS, DRC, routing, IR drop, power and RTL checks passed in the same run.
