.. ============================================================================
.. closing_1.rst
.. Closing sign-off of both levels on the re-solved outline
.. ============================================================================

==============================
Closing run 1
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 288bbe6 in a clean
clone with an empty build folder. It ran the grade set-up and grade check 1,
synthesis of both levels, the partition's and the top's layout to GDS with
their views and floorplan and SRAM supply checks, the sign-off command on
``shp_part`` and on ``shp_top``, the own checks, the scan shift simulation
and the four-state simulation. The routed DEF files of both levels were
byte for byte those of the scratch build on which the changes of this run
were judged.

1. Partition
============

Run so_part10 passed every check::

   figures: ... die_area_um2=2.1604e+06 ... cell_area_um2=1.0415e+06 ... power_mw=40.107
            period_ns=7.14 setup_slack_ns=0.26654 hold_slack_ns=0.1115 ...
   SIGNOFF PASS shp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The die-area goal passed (2,160,384 against 2,180,000 um2). DRC took
4,080 s, most of it in the kit's extra rule decks.

2. Top
======

The top's sign-off in that run failed its IR check, because the feed-point
lists of the top's sign-off configuration still described the 7,787 um
strip::

   ERROR ir           0 of 2 items passed, 804 s
           error drop/VDD: power.sources: ['TopMetal2', 7665.52, 27.56] lies on no wire of VDD

The run was stopped during DRC, after 25 other checks had passed, and the
rest of ``make signoff`` went on. The lists were written again from the
routed top (commit 20758d3), and a check that compares them with the routed
top joined the top's layout stage (commits baa60b7 and 4015fa3). The top's
sign-off was then run whole again, with ``--record``, on the same build
folder at commit 4015fa3 (run so_top4). Those commits change no layout
script, so the layout it judged is the one that ``make signoff`` built.

Run so_top4 passed 27 checks, among them lvs, ir (0.06% on VDD and
0.04% on VSS), electrical, slack (setup +0.142 ns at the slow corner,
hold +0.127 ns at the fast corner), mutants (26 of 30, and 15 of 20
control mutants), coverage (99.1% of lines, 97.7% of branches) and
power. Its DRC check ran the kit's main decks and extra rule decks 0 to 3
clean, and found 3 markers of rule M4.d in extra rule deck 5::

   rule/M4.d: 3 markers, Metal4 area under 0.144 um2
   (0.2 x 0.71 um patches of ring_in_data[14] in partitions 1 to 3, y = 1236.1 um)

The GDS that the DRC check reads holds about 560 Metal4 shapes and no
Via4 shape inside each partition. In the merged GDS of the top each of
those patches joins the Metal4 enclosure of a Via4 and has 0.1449 um2,
and the partition's own DRC (so_part10) is clean. The item is listed in
``signoff/pending`` as a fault of the sign-off command, and the own check
``checks/min_area.py`` stands in for it.

Extra rule deck 4 was still running after more than 88 minutes when the
machine was shut down, so the run wrote no SIGNOFF line and no figures,
and its log was lost with the build folder. The figures above were read
from that log while the run was going.

3. Own checks
=============

Run own_checks_4 (``make own-checks``, ``make scan-sim`` and ``make xprop``
inside the closing ``make signoff``) passed every check. The figures at
the slow corner in functional mode are given in the table below.

==================================  ====================  ==============
Check                               Figure                Limit
==================================  ====================  ==============
partition insertion and skew        1.831 ns, 0.235 ns    2.0, 0.25 ns
top insertion and skew              2.185 ns, 0.141 ns    2.8, 0.25 ns
flat insertion and skew             4.048 ns, 0.444 ns    5.1, 0.6 ns
clock slew, partition and top       0.339 ns, 0.242 ns    0.6 ns
hold buffers, partition and top     1.60 %, 4.91 %        10 %
flat setup, slow                    +0.125 ns             0 ns
flat hold, fast                     +0.062 ns             0 ns
clock nets, partition and top       570 and 251, clean    clean
scan shift                          8 and 9 chains        every chain
four-state run                      RTL and routed top    no unknown
==================================  ====================  ==============

The own check of least metal area (``checks/min_area.py``) was written
after this run, on the top's DRC markers, and was run by hand on the
merged GDS of both levels of this build: no polygon under its least area
on Metal1 to Metal5.

4. Not run
==========

No single ``make signoff`` has yet given SIGNOFF PASS on both levels at one
commit. ``signoff run --release`` was not run on either level, and
``make handoff`` was not run on this build.
