.. ============================================================================
.. ci_landing_7.rst
.. Landing checks of release 1.1
.. ============================================================================

=============================
Landing checks, run 7
=============================

From release 1.1 the landing checks run the function checks (lock, design,
bench, coverage and mutants) on the ECO's configurations, whose design is
the patched copy that ``make eco-src`` writes, and keep the released
flow through the partition's placement, the equivalence proof of the placed
partition against the released RTL, and the early sign-off of both levels.
The run ``window`` has the new cases, which add about 0.9 s to it.

``.ci/run`` ran on a clean clone of commit 4c27011 with a HOME of its own,
on the 15-core machine, while the closing ``make signoff`` of release 1.1
(record closing_5) ran beside it with its sign-off command on 12 threads.
The checks passed in 1,228 s, 28 s over the aim of 20 minutes. The steps
are given in the table below.

=========================================  ==============  ==============
Step                                       6cee61c, idle   4c27011, loaded
=========================================  ==============  ==============
flow through placement                     156 s           169 s
partition function checks                  1,016 s         1,059 s
top function checks                        1,046 s         1,151 s
.ci/run, with package check and lock       1,175 s         1,228 s
=========================================  ==============  ==============

The closing lines of the run are shown below.

.. code-block:: text

   shp_top_eco function checks: 1151 s on 9 cores
   flow through placement: 169 s on 6 cores
   shp_part_eco function checks: 1059 s on 6 cores
   ci: 1228 s on 15 cores
   ci: every landing check passed

The machine was not idle, so the run does not show whether the checks of
release 1.1 meet the aim on an idle machine. Each step took 5 to 10% longer
than at 6cee61c on an idle machine, less than the 12 to 23% by which an
idle run of the same code varied before (record ci_landing_5).

A second run, on a clean clone of commit e9f0d25 (the code of 6cad032 with
later documents), passed in 1,624 s while closing run 6 and both release
runs of release 1.1 loaded the machine with 20 threads::

   shp_top_eco function checks: 1519 s on 9 cores
   flow through placement: 188 s on 6 cores
   shp_part_eco function checks: 1434 s on 6 cores
   ci: 1622 s on 15 cores
   ci: every landing check passed
