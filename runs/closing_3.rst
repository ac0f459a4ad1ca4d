.. ============================================================================
.. closing_3.rst
.. Closing sign-off at 76850c9 and release 1.0
.. ============================================================================

==============================
Closing run 3 and release 1.0
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 76850c9 in a clean
clone with an empty build folder. The commit differs from fd5ad7b (closing
run 2) only in documents, run records, an empty pending list and a GDS
merge that writes no dates. The routed DEF files of both levels were byte
for byte those of closing run 2, and the partition GDS had the digest of
two earlier merges with the new script.

1. Sign-off
===========

Both levels passed every check, with the figures of closing run 2::

   SIGNOFF PASS shp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Synthesis and both layouts took 4 minutes, the partition's sign-off 33
minutes and the top's 56 minutes, of which DRC with the extra rule decks
took 3,358 s. The top's DRC again took each partition as a black box judged
by the partition's own report, and nothing failed under any row, since
``signoff/pending`` was empty. Both runs wrote the figures of closing run 2
to ``runs/signoff.csv`` unchanged.

The figures of both runs are given in the table below, at the slow corner
unless stated.

=====================================  ================  ================  ==============
Figure                                 so_part12         so_top6           Limit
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

Run own_checks_6 (``make own-checks``, ``make scan-sim`` and ``make xprop``
inside this ``make signoff``) passed every check, and its log of the own
checks is line for line that of own_checks_5 (closing run 2). Its main
figures at the slow corner in functional mode are given in the table
below.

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
least metal area, Metal1 to 5       none under            0.09, 0.144 um2
scan shift                          8 and 9 chains        every chain
four-state run                      RTL and routed top    no unknown
==================================  ====================  ==============

3. Release runs
===============

``signoff run --release`` ran on both levels of this build at commit
76850c9, the partition beside the partition's whole run and the top beside
the top's whole run, each with a folder of its own. On a level of over
10,000 cells the release leaves out the kit's extra rule decks, which the
whole runs above included. The record check compares each figure with
``runs/signoff.csv``::

   signoff 1.6d: shp_part (block, ihp-sg13g2); logs in build/signoff-release/shp_part
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff 1.6d: shp_top (block, ihp-sg13g2); logs in build/signoff-release/shp_top
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shp_top: 31 passed; not applicable: frozen, rebuilt, faults

The whole report lines are in ``runs/signoff_release.txt``.

4. Hand-off
===========

Before the hand-off, the hand-off check of the integration SDC was run on
the closing layout and found the file's mean arrival of ``clk_ring`` 31 ps
(slow) and 20 ps (typical) later than the layout's, against its bound of
20 ps. The arrivals were measured on the closing layout and written into
the file (commit f998408). No sign-off check reads that file.

Release 1.0 is commit 7414b0f, which differs from 76850c9 only in that
file, documents and run records. ``make handoff`` at 7414b0f, on the build
of this run, wrote 32 files in 196 s and passed its own checks::

   handoff_gds: PASS, shp_top holds every partition and SRAM with its layout
   integration SDC, func slow_1p08V_125C: PASS, 3 arrivals as written
   ...
   integration SDC, shift fast_1p32V_m40C: PASS, 3 arrivals as written
   handoff: 32 files in build/handoff, SDC from signoff

Its manifest names, for every file, the source, the sign-off run
(``last run so_top6 of commit 76850c9; PASS on this layout``, and
so_part12 for the partition's files), commit 7414b0f and a clean tree.
Every input that the two sign-off reports took had the same digest after
the hand-off. ``make handoff-bad`` then made each hand-off check fail on
its bad input.

5. Not run
==========

The sign-off command did not check metal density (its note says so), and
the top's DRC takes each partition as a black box judged by the
partition's own run. The top's power and IR drop count each partition only
as its own run and Liberty view give it.
