.. ============================================================================
.. closing_2.rst
.. Closing sign-off of both levels at fd5ad7b
.. ============================================================================

==============================
Closing run 2
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit fd5ad7b in a clean
clone with an empty build folder, on a machine that held no earlier build.
It ran the grade set-up and grade check 1, synthesis of both levels, the
partition's and the top's layout to GDS with their views and their
floorplan, SRAM supply and feed-point checks, the sign-off command on
``shp_part`` and on ``shp_top``, the own checks, the scan shift simulation
and the four-state simulation. Synthesis and both layouts took 4 minutes,
the partition's sign-off 38 minutes and the top's 50 minutes.

Both levels gave SIGNOFF PASS, and every own check passed. This is the
first run in which one ``make signoff`` signs off both levels on one
commit.

1. Sign-off
===========

The partition's run so_part11 passed every check, with figures equal to
those of so_part10::

   figures: ... die_area_um2=2.1604e+06 ... cell_area_um2=1.0415e+06 ... power_mw=40.107
            period_ns=7.14 setup_slack_ns=0.26654 hold_slack_ns=0.1115 ...
   PASS  drc          3 of 3 items passed, 2153 s
   SIGNOFF PASS shp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's run so_top5 passed every check, the kit's extra rule decks
included::

   PASS  drc          3 of 3 items passed, 2991 s
           note: black boxes, not checked inside: shp_part (passed in build/signoff/shp_part/report.json)
           note: nothing fails under the pending row shp_top:drc:rule/M4.d in signoff 1.6d: remove the row if its fault is mended
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=1.1374e+07 ... cell_area_um2=2.2597e+05 ... power_mw=178.54
            period_ns=7.14 setup_slack_ns=0.14167 hold_slack_ns=0.12732 ...
   SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The sign-off command of this machine (1.6d) takes each partition in the
top's DRC as a black box, judged by the partition's own sign-off report.
The three Metal4 patches of rule M4.d that run so_top4 found on its
abstract of the partitions are therefore no longer judged at the top, and
the partition's own DRC, which reads them with their Via4 enclosures, is
clean. The pending row was removed (signoff/pending is empty), and the own
check of least metal area still reads the merged top GDS on Metal1 to
Metal5.

The table below gives the main figures of both runs at the slow corner
unless stated.

=====================================  ================  ================  ==============
Figure                                 so_part11         so_top5           Limit
=====================================  ================  ================  ==============
setup slack, slow                      +0.267 ns         +0.142 ns         0 ns
hold slack, fast                       +0.112 ns         +0.127 ns         0 ns
worst signal slew, slow                1.164 ns          1.177 ns          1.2 ns
static IR drop, VDD and VSS            0.016, 0.020 %    0.062, 0.036 %    2 %, 1 %
power, workload, typical               40.1 mW           178.5 mW          none
die area                               2,160,384 um2     11,374,000 um2    goal 2.18e6, 1.15e7
mutants, all and control               27/30, 15/20      26/30, 15/20      85 %, 70 %
line and branch coverage               99.1, 97.5 %      99.1, 97.7 %      90 %
DRC and LVS                            clean             clean             clean
=====================================  ================  ================  ==============

2. Own checks
=============

Run own_checks_5 (``make own-checks``, ``make scan-sim`` and ``make xprop``
inside this ``make signoff``) passed every check, with the figures of
own_checks_4: partition insertion 1.831 ns and skew 0.235 ns, top 2.185 ns
and 0.141 ns, flat 4.048 ns and 0.444 ns, worst clock slew 0.339 ns and
0.242 ns, hold buffers 1.60% and 4.91%, flat setup +0.125 ns at the slow
corner and flat hold +0.062 ns at the fast corner, 570 and 251 clock nets
on their layers and rule, no Metal1 to Metal5 polygon under its least
area at either level, scan shift through 8 and 9 chains, and no unknown
control output after reset.

The last lines of each log were::

   own checks: PASS
   SCAN SHIFT PASS
   XPROP PASS

3. Release runs
===============

The release bars were then applied to this build with ``signoff run
--release``, which leaves out the kit's extra rule decks on a level of over
10,000 cells. A first top release run, started while so_top5 was still in
its DRC, failed only its record check, because ``runs/signoff.csv`` still
held the top figures of run so_top2::

   fail die_area_um2: 1.1374e+07, recorded as 1.2127e+07 (within 2.43e+05)
   SIGNOFF FAIL shp_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Once so_top5 had recorded its figures, both release runs were made again
at commit ad61e51, whose design, flow and sign-off files are those of
fd5ad7b::

   SIGNOFF PASS shp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS shp_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` on this build then stopped before writing any view::

   handoff: build/signoff/shp_part/report.json: PASS on another layout

The hand-off target merges both GDS files again, and the merge wrote the
current date into the GDS, so the files no longer had the digests that
sign-off had taken. The new partition GDS had the same size as the old one
and differed from it in 6,678 bytes of dates. The DEF files, views and
every other input of both reports were unchanged. The merge now writes no
dates (commit 76850c9), and two merges of the partition gave one digest.
Since the GDS files that sign-off judged can't be rebuilt byte for byte,
the closing run was repeated at that commit (closing run 3), and the
release was made from it.

4. Not run
==========

The sign-off command did not check metal density (its note says so), and
it does not check the inside of the partitions again at the top. The top's
power and IR drop count each partition only as its own run and Liberty view
give it.
