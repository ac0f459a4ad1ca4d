.. ============================================================================
.. closing_4.rst
.. Closing sign-off at 2d05aba and release 1.0.1
.. ============================================================================

================================
Closing run 4 and release 1.0.1
================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 2d05aba in a clean
clone with an empty build folder. Against release 1.0 the commit changes
the reference model, the testbench (the run enable, the runs reset_ring and
reset_ptp joined, new cases in the window, idle and gates runs), the core
split of the landing checks, a report script of the routed top and
documents. The RTL, the constraints and the flow scripts are those of
release 1.0. The whole run took 6,119 s: synthesis and both layouts
7 minutes, the partition's sign-off 31 minutes, the top's 61 minutes (DRC
with the extra rule decks 3,703 s) and the own checks 10 minutes.

1. Layouts
==========

Synthesis and layout gave the files of closing run 3 byte for byte, as the
digests in the table below show.

========================  ================  ==========
File                      SHA-256 (start)   Run 3
========================  ================  ==========
synth/shp_part/synth.v    ce7272f998b10f9d  equal
synth/shp_top/synth.v     bbd15e4b765e90bf  equal
part/final.def            1adb4098940dfd5f  equal
part/final.gds            edaa78bb6f0d2774  equal
top/final.def             a5e7ed96bd518b6f  equal
top/final.gds             15bc3de9ddb9a513  equal
========================  ================  ==========

2. Sign-off
===========

Both levels passed every check::

   SIGNOFF PASS shp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every figure that the runs wrote to ``runs/signoff.csv`` equals that of
closing run 3, so the file did not change. The function checks ran the new
testbench, and their results are given in the table below.

=====================================  ================  ================  ==============
Figure                                 so_part13         so_top7           Limit
=====================================  ================  ================  ==============
bench runs on the RTL                  12 pass, 40.2 s   12 pass, 38.4 s   .
gate-level runs, synthesized and       24 of 24 pass     24 of 24 pass     every run
routed netlists
mutants, all                           29 of 30          26 of 30          85 %
mutants, control                       16 of 20          17 of 20          70 %
line and branch coverage               99.1, 97.5 %      99.1, 97.7 %      90 %
done to grant, grant interval          13, 94 cycles     13, 94 cycles     19, 94
=====================================  ================  ================  ==============

The gate-level check ran the runs enable and reset_ring_ptp, like every
other run, on the synthesized and routed netlists of both levels from three
random starts and from all ones, and all passed. The partition's bench
check noted that its runs took 40 s in all, the point at which it warns
that gate-level and mutant runs grow slow. The run times depend on the
load, as the release runs ran beside these runs.

3. Own checks
=============

Run own_checks_7 (``make own-checks``, ``make scan-sim`` and ``make
xprop`` inside this ``make signoff``) passed every check, and its log of
the own checks is line for line that of own_checks_6 apart from run times.

4. Release runs
===============

``signoff run --release`` ran on both levels of this build at commit
2d05aba, the partition beside the partition's whole run and the top beside
the top's whole run, each with a folder of its own. The release leaves out
the kit's extra rule decks on a level of over 10,000 cells, which the whole
runs included::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shp_top: 31 passed; not applicable: frozen, rebuilt, faults

The whole report lines are in ``runs/signoff_release.txt``.

5. Hand-off views
=================

``make handoff`` at 2d05aba on this build wrote 32 files in 228 s and
passed its own checks. The SHA-256 of every view (GDS, LEF, Liberty,
netlists, SPEF and SDC) equals that of the views of release 1.0. Its
manifest names so_part12 and so_top6 as the last sign-off runs, because
the run table at 2d05aba did not yet hold the rows of this run, and
``PASS on this layout`` from the reports of so_part13 and so_top7.

6. Not run
==========

The sign-off command did not check metal density, and the top's DRC takes
each partition as a black box judged by the partition's own run. The top's
power and IR drop count each partition only as its own run and Liberty
view give it.
