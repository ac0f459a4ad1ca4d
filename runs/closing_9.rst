.. ============================================================================
.. closing_9.rst
.. Closing sign-off of the main line at cd17ebd
.. ============================================================================

=================
Closing run 9
=================

``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8 SIGNOFF_CORES=12``
ran at commit cd17ebd, release 1.2 with the window judgement and ring node
mends of run defects_r12_2, the new cases of run mutants_11 and the
layouts of run layout_r12_6, whose stages found their inputs unchanged.
The sign-off command ran on the partition (run so_part19, 12 jobs) and on
the top (run so_top13, 12 jobs, with the kit's extra rule decks), and the
make run went on to the project's own checks (run own_checks_13). A clean
clone ran the landing checks beside it on 3 cores and passed (run
ci_landing_13). A first attempt at a0b9303 (runs so_part18 and so_top12)
failed on the partition's mutant check, 25 of 30 (run mutants_11), and
the top's on its levels check, which follows the partition's verdict.

1. Sign-off
===========

::

   SIGNOFF PASS shp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels pass. The top's mutant check passes on the new draw, so the
pending row of its mutant check was removed before this run.

=====================================  ================  ================
Figure                                 so_part19         so_top13
=====================================  ================  ================
setup slack, slow corner               +0.161 ns         +0.248 ns
hold slack, fast corner                +0.112 ns         +0.119 ns
worst signal slew, slow corner         1.054 ns          0.967 ns
static IR drop, VDD and VSS            0.031%, 0.075%    0.063%, 0.036%
power, workload, typical corner        37.95 mW          169.78 mW, of it
                                                         152.43 mW macros
die                                    2,170,705 um2     11,430,720 um2
cells, synthesized (sign-off count)    48,346            7,025
coverage, lines and branches           99.0%, 98.0%      99.1%, 98.2%
mutants, all and control               26/30, 15/20      26/30, 14/20
gate-level runs                        24 of 24          24 of 24
bench runs in all                      73 s              70 s
done to grant, grant interval          13, 94 cycles     13, 94 cycles
=====================================  ================  ================

2. Own checks
=============

Every own check passed (run own_checks_13, in the make run after the
sign-off command), with the figures of run own_checks_12 on the same
layouts.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
clock tree, partition, slow                insertion 1.896 ns (2.0), skew 0.215 ns
                                           (0.25)
clock tree, top, slow                      insertion 2.088 ns (2.8), skew 0.169 ns
                                           (0.25)
clock tree, flat, slow                     insertion 3.823 ns (5.1), skew 0.304 ns
                                           (0.6)
clock slew, every tree pin                 0.297 ns partition, 0.300 ns top (0.6)
hold buffers                               1.26% partition, 3.77% top (10%)
flat timing, slow, typical, fast           setup +0.125 ns, hold +0.095 ns worst
clock layers                               528 and 218 nets, none off their layers
least metal area                           no polygon under the rule at both levels
scan shift                                 every chain of both levels (8,960 and
                                           37,803 registers)
four-state after reset                     ``XPROP PASS`` on the RTL and netlists
PTP reset and gate engine unit benches     pass, and fail on f2a89c8 as they must
release 1.2 cases on release 1.1           every case fails there, as it must
mutant stand-in                            every run of the three variants gives
                                           the unchanged output trace
=========================================  ==========================================

3. Not run
==========

No release run (``signoff run --release``) and no ``make handoff`` were
made, and ``make checks-bad`` was not run again, since no own check changed.
