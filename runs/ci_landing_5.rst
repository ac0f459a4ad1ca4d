.. ============================================================================
.. ci_landing_5.rst
.. Landing checks with the enable run
.. ============================================================================

=============================
Landing checks, run 5
=============================

The testbench of release 1.0.1 has the run enable in place of a second
reset run, and the window, idle and gates runs have new cases. The
function checks repeat every run for each mutant, so their time grew. Both
runs below ran ``.ci/run`` on a clean clone with a HOME of its own, on an
otherwise idle 15-core machine.

At commit 5392371, with the cores split 8 and 7 between the top's function
run and the flow lane, the checks passed in 1,228 s, 28 s over the aim of
20 minutes. The top's lane was the long pole, and the flow lane ended
209 s before it. The top's lane now takes three fifths of the cores, its
share of the work, and at commit 6cee61c the checks passed in 1,175 s.

=========================================  ==============  ==============
Step                                       5392371 (8, 7)  6cee61c (9, 6)
=========================================  ==============  ==============
flow through placement                     153 s           156 s
partition function checks                  864 s           1,016 s
top function checks                        1,226 s         1,046 s
ci, both lanes                             1,226 s         1,172 s
.ci/run, with package check and lock       1,228 s         1,175 s
=========================================  ==============  ==============

The closing lines of the second run are shown below.

.. code-block:: text

   flow through placement: 156 s on 6 cores
   shp_part function checks: 1016 s on 6 cores
   ci: 1172 s on 15 cores
   ci: every landing check passed

A third run at commit d187d91, whose code and make files are those of
6cee61c, took 1,341 s on the same idle machine: flow through placement
192 s, partition function checks 1,145 s and top function checks 1,168 s.
Every step took 12 to 23% longer than at 6cee61c, so the difference lies in
the machine's speed on the day and not in the checks. The aim of 20 minutes
was met in one of the two runs of the final code and missed by 141 s in
the other.

The bench check noted that the twelve runs of the top took 40 s in all on
the RTL, the point above which it warns that gate-level and mutant runs
grow slow. The partition's runs took 35 s. The two lanes now end within
130 s of each other, so a further gain needs shorter runs rather than
another split.
