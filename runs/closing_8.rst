.. ============================================================================
.. closing_8.rst
.. Closing sign-off of the main line at 74defdb
.. ============================================================================

=================
Closing run 8
=================

``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8 SIGNOFF_CORES=11``
ran at commit 74defdb, release 1.2 with the defect mends of run
defects_r12_1, the partition tree of run part_skew_2 and the top's clock
balance of run layout_r12_5. Its layouts were those of run layout_r12_5,
built in this session's empty build folder from the same scripts, so
synthesis and every layout stage found their inputs unchanged. The
sign-off command then ran on the partition (run so_part17, 11 jobs,
2,256 s) and on the top (run so_top11, 11 jobs, 2,939 s, with the kit's
extra rule decks), and the make run went on to the project's own checks
(run own_checks_11). A clean clone ran the landing checks beside it on
4 cores and passed (run ci_landing_11).

1. Sign-off
===========

::

   SIGNOFF PASS shp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN shp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's only item that is not passed is its mutant check, whose pending
row (reason starting with ``tool:``) covers it::

   OPEN  mutants      1 of 2 items passed, 2090 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent)

The survivors of the draw over all modules are 3, 16, 27, 28 and 30, as
in runs mutants_9 and mutants_10, so the command's analysis of 27, 28 and
30 still does not decide on this design. The top's control draw caught
14 of 20, exactly its bar of 70%. The partition's check caught 26 of 30
and 15 of 20, so both bars pass there.

=====================================  ================  ================
Figure                                 so_part17         so_top11
=====================================  ================  ================
setup slack, slow corner               +0.254 ns         +0.250 ns
hold slack, fast corner                +0.116 ns         +0.136 ns
worst signal slew, slow corner         1.052 ns          1.096 ns
static IR drop, VDD and VSS            0.0165%, 0.0184%  0.0388%, 0.0377%
power, workload, typical corner        37.92 mW          169.59 mW, of it
                                                         152.32 mW macros
die                                    2,178,753 um2     11,488,410 um2
cells, synthesized (sign-off count)    46,665            6,629
coverage, lines and branches           99.0%, 98.0%      99.0%, 98.0%
mutants, all and control               26/30, 15/20      25/30, 14/20
gate-level runs                        24 of 24          24 of 24
bench runs in all                      52 s              48 s
done to grant, grant interval          13, 94 cycles     13, 94 cycles
=====================================  ================  ================

2. Own checks
=============

Every own check passed (run own_checks_11, in the make run after the
sign-off command).

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
clock tree, partition, slow                insertion 1.793 ns (2.0), skew 0.183 ns
                                           (0.25)
clock tree, top, slow                      insertion 2.050 ns (2.8), skew 0.149 ns
                                           (0.25)
clock tree, flat, slow                     insertion 3.770 ns (5.1), skew 0.349 ns
                                           (0.6)
clock slew, every tree pin                 0.207 ns partition, 0.179 ns top (0.6)
hold buffers                               1.37% partition, 6.28% top (10%)
flat timing, slow, typical, fast           setup +0.212 ns, hold +0.095 ns worst
clock layers                               555 and 208 nets, none off their layers
least metal area                           no polygon under the rule at both levels
scan shift                                 every chain of both levels (8,944 and
                                           37,739 registers)
four-state after reset                     ``XPROP PASS`` on the RTL and netlists
PTP reset and gate engine unit benches     pass, and fail on f2a89c8 as they must
release 1.2 cases on release 1.1           every case fails there, as it must
mutant stand-in                            every run of the three variants gives
                                           the unchanged output trace
=========================================  ==========================================

After the run, ``make checks-bad`` ran each own check of the layouts on
its bad input, and every one failed as it must, the hold-buffer count's
input with an unknown delay-cell name among them.

3. Not run
==========

No release run (``signoff run --release``) and no ``make handoff`` were
made.
