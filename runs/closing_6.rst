.. ============================================================================
.. closing_6.rst
.. Closing sign-off at 6cad032 and release 1.1
.. ============================================================================

================================
Closing run 6 and release 1.1
================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 6cad032 in a clean
clone with an empty build folder. Against release 1.0.1 the commit adds the
ECO of release 1.1 (Issoire-SHP Specification, section 13): the patches in
``eco/``, the ECO's synthesis, plan, placement and route stages, the ECO's
sign-off configurations of both levels, and make targets that apply them.
The RTL, testbench, constraints and flow scripts of release 1.0.1 are
unchanged. It follows closing run 5 at 4c27011 (record closing_5), whose
``make handoff`` failed, and mends only that. The whole run took 6,013 s:
synthesis and the layouts of release 1.0.1 about 4 minutes, the ECO
2 minutes, the partition's sign-off 29 minutes, the top's 58 minutes
(DRC with the extra rule decks 3,457 s) and the own checks 7 minutes, with
both release runs and a landing run beside it.

1. Release 1.0.1 and the ECO
============================

Synthesis and layout rebuilt the files of release 1.0.1 byte for byte, as
``make release-digests`` printed against the digests of closing run 4::

   release 1.0.1: build/synth/shp_part/synth.v: OK
   release 1.0.1: build/synth/shp_top/synth.v: OK
   release 1.0.1: build/part/final.def: OK
   release 1.0.1: build/part/final.gds: OK
   release 1.0.1: build/top/final.def: OK
   release 1.0.1: build/top/final.gds: OK

The ECO then gave the partition of the ECO's run 6 (record eco_part_1) and
of closing run 5 again, with the routed DEF, the merged GDS of both levels
and the database byte for byte::

   registers            16
   cone gates           1742
   released cone gates  1637
   eco-part-except: 428 removed cells, as signoff/shp_part_eco.removed.toml lists
   ECO partition LEF: equal to the release's but for the antenna areas of rerouted port nets

2. Sign-off
===========

Both ECO configurations passed every check::

   SIGNOFF PASS shp_part-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS shp_top-eco: 31 passed; not applicable: rebuilt, faults, record

The frozen tables and the ECO's targets passed as given in the table below.

=====================================  ==============  ==============  ==============
Figure                                 so_part15       Bound           so_top9
=====================================  ==============  ==============  ==============
cells added                            2,091           2,178           .
cells removed                          428             1,637           .
cells moved, resized                   0, 0            0, 0            .
nets rerouted                          5,526           6,394           .
frozen items                           7 of 7          .               4 of 4
setup slack slow, typical, fast        0.127, 1.934,   0.10, 1.878,    0.142, 1.958,
                                       2.314 ns        2.257 ns        2.674 ns
hold slack slow, typical, fast         0.355, 0.201,   0.345, 0.193,   0.436, 0.251,
                                       0.111 ns        0.101 ns        0.128 ns
=====================================  ==============  ==============  ==============

The function checks ran the patched testbench on the patched RTL, and on
the synthesized and routed netlists in the gate-level check. Their results
are given in the table below.

=====================================  ================  ================  ==============
Figure                                 so_part15         so_top9           Limit
=====================================  ================  ================  ==============
bench runs on the RTL                  12 pass, 37.9 s   12 pass, 40.8 s   .
gate-level runs, synthesized and       24 of 24 pass     24 of 24 pass     every run
routed netlists
mutants, all                           29 of 30          26 of 30          85 %
mutants, control                       16 of 20          17 of 20          70 %
line and branch coverage               99.1, 97.5 %      99.1, 97.7 %      90 %
done to grant, grant interval          13, 94 cycles     13, 94 cycles     19, 94
=====================================  ================  ================  ==============

The partition's worst signal slew rose from 1.164 ns to 1.182 ns, at the
input of a buffer of the scan-enable tree that the ECO did not touch,
because the router moved its driving net aside (limit 1.2 ns). The lock
check of the ECO's configurations compares the two locked limits files,
since their design is the patched copy, and ``make lock`` in every landing
check compares all 42 locked files.

3. Own checks
=============

Run own_checks_9 (``make own-checks``, ``make scan-sim``, ``make xprop`` and
``make eco-case-released`` inside this ``make signoff``, on the ECO's
layouts) passed every check. The figures that moved against own_checks_7
are given in the table below.

=====================================  ================  ================
Figure                                 own_checks_7      own_checks_9
=====================================  ================  ================
flat setup, slow corner                0.125 ns          0.116 ns
flat hold, fast corner                 0.062 ns          0.061 ns
partition insertion and skew, slow     1.831, 0.235 ns   1.832, 0.236 ns
partition clock slew, slow             0.339 ns          0.337 ns
partition hold buffers                 1.60 %            1.58 %
=====================================  ================  ================

The new cases failed on the RTL of release 1.0.1 as they must::

   ERROR at 159925.3 ns: grant port 0 stream 22 at 26843705513 ns: the 16368-octet frame of class 1 behind the port's frames ends at 26843967401 ns or later, after the gate close at 26843845564 ns
   eco-case-released: window fails on the RTL of release 1.0.1 with a grant past its gate close, as it must

4. Release runs
===============

``signoff run --release`` ran on both ECO configurations of this build at
commit 6cad032, each with a folder of its own, the partition beside the
partition's whole run (3,507 s) and the top after the partition's whole
run, beside the top's (3,751 s). The top's run must wait for the
partition's report, which its levels, LVS and DRC checks read: a first top
run started beside the partition's whole run stopped with ``error run:
macro.report: there is no file build/signoff/shp_part-eco/report.json``
and was ended. The record checks compared with the figures that closing
run 5 recorded, which this run's ``--record`` wrote again unchanged::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shp_part-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shp_top-eco: 32 passed; not applicable: rebuilt, faults

The whole report lines are in ``runs/signoff_release.txt``.

5. Hand-off views
=================

``make handoff`` at 6cad032 on this build wrote 32 files in 85 s and passed
its own checks, the integration constraints at every corner and mode among
them. Its manifest names release 1.1, the commit with a clean tree, and
``PASS on this layout`` from the reports of shp_part-eco and shp_top-eco
for every view. The digests of 13 views equal those of release 1.0.1: the
top's LEF, netlists, SDC of each mode and corner, parasitics and the
integration constraints. The other 19 (the top's GDS and Liberty views
and every view of the partition) are new, and equal those that the mended
hand-off wrote from the build of closing run 5.

6. Not run
==========

The sign-off command did not check metal density, and the top's DRC takes
each partition as a black box judged by the partition's own run. The top's
power and IR drop count each partition only as its own run and Liberty
view give it.
