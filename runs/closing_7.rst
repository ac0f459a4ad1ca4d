.. ============================================================================
.. closing_7.rst
.. Closing sign-off of the main line at 612a3ef
.. ============================================================================

=================
Closing run 7
=================

``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8`` ran at commit
612a3ef, release 1.2 with the defect mends of run defects_r12_1 and the
case of run mutants_9. Synthesis and every layout stage found their inputs
unchanged since run layout_r12_3, built from the same RTL and scripts, so
nothing was rebuilt, and the sign-off command then ran on the partition
(run so_part16, 12 jobs, 2,965 s) and on the top (run so_top10, 12 jobs,
5,426 s, most of it the DRC with the kit's extra rule decks). The project's own checks ran beside the top's sign-off,
each as its own make target in the same tree (run own_checks_10), and were
not repeated by the make run. A clean clone ran the landing checks beside
it on 4 cores and passed (run ci_landing_10).

1. Sign-off
===========

::

   SIGNOFF PASS shp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN shp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's only item that is not passed is its mutant check, whose pending
row (reason starting with ``tool:``) covers it::

   OPEN  mutants      1 of 2 items passed, 3004 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent)

The survivors are those of run mutants_9. The partition's check caught
26 of 30 and 15 of 20, so both bars pass there.

=====================================  ================  ================
Figure                                 so_part16         so_top10
=====================================  ================  ================
setup slack, slow corner               +0.157 ns         +0.278 ns
hold slack, fast corner                +0.132 ns         +0.112 ns
worst signal slew, slow corner         1.119 ns          0.967 ns
static IR drop, VDD and VSS            0.020%, 0.019%    0.043%, 0.029%
power, workload, typical corner        37.92 mW          18.14 mW own logic
die                                    2,178,753 um2     11,488,410 um2
cells, synthesized (sign-off count)    46,665            6,564
coverage, lines and branches           99.0%, 98.0%      99.0%, 98.0%
mutants, all and control               26/30, 15/20      25/30, control passes
gate-level runs                        24 of 24          24 of 24
bench runs in all                      66 s              71 s
done to grant, grant interval          13, 94 cycles     13, 94 cycles
=====================================  ================  ================

The top's timing, electrical and IR figures are the sign-off command's on
the same layouts in runs so_top_t2 and so_top_l1 of run layout_r12_3,
which the closing run's items repeat.

2. Own checks
=============

Every own check passed but one. The partition's clock skew at the slow
corner is 0.296 ns against the specification's budget of 0.25 ns inside a
partition. Its late sinks are the gate engine's close-time registers
behind their clock gates, and the flat skew of both levels, 0.384 ns,
meets the 0.6 ns of the requirements. The miss stands in
``signoff/pending`` under ``clock_tree_part``. Its cause in the tree was
not worked through.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
clock tree, partition, slow                insertion 1.909 ns (2.0), skew 0.296 ns
                                           (0.25): FAIL
clock tree, top, slow                      insertion 2.168 ns (2.8), skew 0.176 ns
clock tree, flat, slow                     insertion 4.023 ns (5.1), skew 0.384 ns
                                           (0.6)
clock slew, every tree pin                 0.278 ns partition, 0.283 ns top (0.6)
hold buffers                               1.99% partition, 6.39% top (10%)
flat timing, slow, typical, fast           setup +0.148 ns, hold +0.093 ns worst
clock layers                               555 and 246 nets, none off their layers
least metal area                           no polygon under the rule at both levels
scan shift                                 every chain of both levels (8,944 and
                                           37,739 registers)
four-state after reset                     ``XPROP PASS`` on the RTL and netlists
PTP reset and gate engine unit benches     pass, and fail on f2a89c8 as they must
release 1.2 cases on release 1.1           every case fails there, as it must
mutant stand-in                            every run of the three variants gives
                                           the unchanged output trace
=========================================  ==========================================

3. Not run
==========

No release run (``signoff run --release``) and no ``make handoff`` were
made, and the build folder was not empty, so the run repeats no layout.
