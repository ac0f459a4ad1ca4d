.. ============================================================================
.. closing_10.rst
.. Closing sign-off of the main line at fb5b420
.. ============================================================================

==================
Closing run 10
==================

``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8 SIGNOFF_CORES=12``
ran at commit fb5b420: release 1.2 with the partition synthesized at high
effort and its outline solved at 52% (run area_r12_3), and the clock tree
and balance changes of run layout_r12_7. Both levels were rebuilt from
their synthesis. The sign-off command ran on the partition (run so_part20,
12 jobs) and on the top (run so_top14, 12 jobs, with the kit's extra rule
decks), and the make run went on to the project's own checks (run
own_checks_14). A clean clone ran the landing checks beside it on 3 cores
and passed (run ci_landing_14).

A first attempt at 39130d1 was stopped after its layouts: the build
folder still held the partition view of closing run 9, which the top's
synthesis read, so its top netlist and layout differed from those of a
build from an empty folder. Since fb5b420 the top's synthesis reads no
partition view. In the run at fb5b420 the partition's stages found their
inputs unchanged, and the top was built again from its synthesis; its
netlist and final DEF are byte for byte those of the last build of run
layout_r12_7, which had been synthesized in an empty folder, and so is
the partition's final DEF.

1. Sign-off
===========

::

   SIGNOFF PASS shp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ================  ================
Figure                                 so_part20         so_top14
=====================================  ================  ================
setup slack, slow corner               +0.191 ns         +0.330 ns
hold slack, fast corner                +0.076 ns         +0.114 ns
worst signal slew, slow corner         1.108 ns          0.891 ns
static IR drop, VDD and VSS            0.026%, 0.025%    0.063%, 0.036%
power, workload, typical corner        37.81 mW          168.86 mW, of it
                                                         151.85 mW macros
die                                    2,170,705 um2     11,430,720 um2
cells, synthesized (sign-off count)    47,133            7,032
coverage, lines and branches           99.0%, 98.0%      99.1%, 98.2%
mutants, all and control               26/30, 15/20      26/30, 14/20
gate-level runs                        24 of 24          24 of 24
bench runs in all                      78 s              64 s
done to grant, grant interval          13, 94 cycles     13, 94 cycles
=====================================  ================  ================

The RTL is that of closing run 9, and the mutant draws and their
survivors are the same (partition 3, 5, 8 and 17; top 3, 16, 27 and 28).
The partition's worst hold path is now into a stream bank's data input
(``g_bank[1].u_bucket.write_back_word[6]`` to the SRAM's ``A_DIN[6]``).

2. Own checks
=============

Every own check passed (run own_checks_14), with the figures of the last
build of run layout_r12_7 on the same layouts.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
clock tree, partition, slow                insertion 1.877 ns (2.0), skew 0.207 ns
                                           (0.25)
clock tree, top, slow                      insertion 1.949 ns (2.8), skew 0.143 ns
                                           (0.25)
clock tree, flat, slow                     insertion 3.711 ns (5.1), skew 0.344 ns
                                           (0.6)
clock slew, every tree pin                 0.253 ns partition, 0.204 ns top (0.6)
hold buffers                               1.43% partition, 3.82% top (10%)
flat timing, slow, typical, fast           setup +0.148 ns, hold +0.062 ns worst
clock layers                               735 and 197 nets, none off their layers
least metal area                           no polygon under the rule at both levels
scan shift                                 every chain of both levels (8,960 and
                                           37,803 registers)
four-state after reset                     ``XPROP PASS`` on the RTL and netlists
PTP reset and gate engine unit benches     pass, and fail on f2a89c8 as they must
release 1.2 cases on release 1.1           every case fails there, as it must
mutant stand-in                            every run of the three variants gives
                                           the unchanged output trace
=========================================  ==========================================

3. Landing checks
=================

A clean clone of fb5b420 ran ``.ci/run`` with ``CI_CORES=3`` and an empty
HOME beside the sign-off runs and passed every landing check in 5,335 s
(run ci_landing_14). That is not a time of an idle machine.

The make run took 122 minutes in all.
