.. ============================================================================
.. mutants_6.rst
.. Mutant scores of release 1.1 on the patched copy
.. ============================================================================

=================================
Mutants of release 1.1
=================================

The sign-off command draws its mutants from the RTL that a configuration
names. The ECO's configurations name the patched copy under
``build/eco/src`` (``eco/rtl.patch`` applied), and its testbench carries the
cases of ``eco/tb.patch``. The checks were first run with
``--only bench,coverage,mutants`` on the partition (before the test patch)
and on the top (with it), then again in the closing runs so_part15 and
so_top9.

1. Draw and scores
==================

The draw of release 1.1 holds the same 50 mutants at each level as that of
release 1.0.1, by number, site and change. The patch changes one sum and one
compare of ``shp_select_window``, where no mutant of either draw lies. The
scores are given in the table below.

==========  ==================  ==================  ==================
Level       Draw                Release 1.0.1       Release 1.1
==========  ==================  ==================  ==================
partition   all                 29 of 30            29 of 30
partition   control             16 of 20            16 of 20
top         all                 26 of 30            26 of 30
top         control             17 of 20            17 of 20
==========  ==================  ==================  ==================

The survivors are the same: partition 7 of the whole draw and 96, 99, 102
and 110 of the control draw, top 3, 18, 25 and 26 and 94, 104 and 109.
Record mutants_5 gives each one's reason, which the patch does not touch:
each changes nothing at the ports or registers, or only an order or a
latency that the Issoire-SHP Interface and Register Manual leaves free.
In the partition's table of closing run so_part15 every verdict equals
that of so_part13, and only the run named as catching five mutants
differs: 8 (``idle``, ``ringmap`` before), 11 and 13 (``workload``,
``ringmap`` before), 26 and 93 (``enable``, ``window`` before). The run
named for 11 and 13 also differed between so_part14 and so_part15 on the
same build, so the named run is not fixed by the testbench alone.

2. The new logic
================

No mutant lies in the 19-bit need or its compare. The new cases of run
``window`` were shown to fail on the RTL of release 1.0.1, whose need is
18 bits (record window_longest_1, ``make eco-case-released``), which is the
change that a mutant of that width would make.
