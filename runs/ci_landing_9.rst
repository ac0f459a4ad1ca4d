.. ============================================================================
.. ci_landing_9.rst
.. Landing checks on the release 1.2 RTL, idle machine
.. ============================================================================

===================
Landing checks, 9
===================

``.ci/run`` ran on a clean clone of the main line at 587c23a, which holds
the release 1.2 RTL after its area passes, the cases of run mutants_8 and
the top's pending mutant row, with an empty HOME, alone on the 15 cores of
an otherwise idle machine. Every landing check passed in 1,632 s::

   PASS  mutants      2 of 2 items passed, 1453 s
   OPEN  mutants      1 of 2 items passed, 1393 s
   ci: every landing check passed
   rc=0 seconds=1632

The partition's mutant check passed both bars. The top's stands open on
its ``tool:`` row (run mutants_8), and its control bar passed.

The run took 27 minutes, against the aim of 20 and 979 s for release 1.1's
RTL (run ci_landing_8). The bench and coverage took 518 to 592 s of it and
the mutant checks about 14 more minutes, because the bench runs now take
53 s at the top and 58 s in the partition by the sign-off command's count,
from about 41 s, and the mutant check repeats them for every mutant. The
cases added for release 1.2, for the mutant survivors and for the time
boundaries are the growth. The aim of 20 minutes is not met.
