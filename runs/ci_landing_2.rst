.. ============================================================================
.. ci_landing_2.rst
.. Landing checks in two lanes on a clean checkout
.. ============================================================================

=============================
Landing checks, run 2
=============================

The landing checks ran one step after the other, and each level's function
run had 12 cores to itself. The serial recipe took 1,981 s on the last clean
clone and 45 minutes on an earlier one, against the aim of 20 minutes. In an
earlier run of that recipe the partition's function checks ended after
850 s and the top's after 1,592 s, so the top's mutants alone set more
than half of the time.

The checks now run in two lanes. The top's function run needs only the
graded views, so it starts at once on half of the cores. The other lane
runs the flow in three rounds (grade checks and synthesis, the partition's
placement and its checks, then the placed equivalence beside both early
runs) and then the partition's function run. ``CI_CORES`` sets the cores
that the lanes share, and ``.ci/run`` gives them all the cores of the
machine. Every check of the serial recipe still runs.

``.ci/run`` ran on a clean clone of commit f920d7d with a HOME of its own,
``CI_CORES=8`` and its processes held to 8 cores, while other layout and
sign-off runs loaded the 15-core machine. The 1-minute load average was
3.1 at the start, 11.1 on average over the run and 20.9 at its peak. The
run passed in 2,632 s. The closing lines of the log are shown below.

.. code-block:: text

   flow through placement: 359 s on 4 cores
   shp_part function checks: 2092 s on 4 cores
   PASS  mutants      2 of 2 items passed, 2624 s
   shp_top function checks: 2628 s on 4 cores
   ci: 2628 s on 8 cores
   ci: every landing check passed

The table below compares the two recipes. The times are not comparable
step by step, because this run had a third of the cores per function run on
a loaded machine.

=====================================  ======================  ======================
Step                                   Serial, 12 cores a run  Two lanes, 8 cores
=====================================  ======================  ======================
flow through placement, early runs     not timed alone         359 s on 4 cores
partition function checks              850 s                   2,092 s on 4 cores
top function checks                    1,592 s                 2,628 s on 4 cores
whole landing checks                   1,981 s to 45 min       2,632 s
=====================================  ======================  ======================

The lanes ended about 180 s apart, so the split of the cores is close to
balanced. The top's function run is the longest step in both recipes. It
took 1,592 s on 12 cores alone, so on 8 of the 15 it will stay above the
aim of 20 minutes.

The failure paths were tried with stand-in steps in a scratch copy of the
Makefile, each sleeping and then passing or failing. With the partition's
function run, the flow or the top's function run made to fail, ``make ci``
exited 2 and printed ``ci: a landing check failed``, and the other lane ran
to its end. A failing flow still let the partition's function run start.
The sub-make of the third round prints ``warning: -j2 forced in submake:
resetting jobserver mode``, which is expected.

The recipe was not run with the 15 cores of a landing, so its time there
is not known. The placement in this run used 4 threads, where the
recorded layouts use 8.
