.. ============================================================================
.. closing_5.rst
.. Closing sign-off at 4c27011 and its failed hand-off
.. ============================================================================

================================
Closing run 5
================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 4c27011 in a clean
clone with an empty build folder, the first whole run of release 1.1. It
took 6,013 s. The rebuilt files of release 1.0.1 had the digests of
closing run 4, the ECO gave the partition of the ECO's run 6 (record
eco_part_1) byte for byte, and both ECO configurations passed::

   SIGNOFF PASS shp_part-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS shp_top-eco: 31 passed; not applicable: rebuilt, faults, record

Every own check passed on the ECO's layouts, and the new cases failed on
the RTL of release 1.0.1 as they must. ``signoff run --release`` passed on
both ECO configurations of that build (shp_part-eco 31 checks in 3,104 s,
shp_top-eco 32 checks in 3,317 s), and the landing checks ran beside the
run (record ci_landing_7).

``make handoff`` on that build then failed on every view of the top::

   handoff: build/signoff/shp_top-eco/timing/func/slow_1p08V_125C/effective.sdc is older than build/eco/top/final.odb

Its prerequisite ``eco-layout`` copies the top's database of release 1.0.1
into ``build/eco/top`` again, and the copy took a new time, so every view
and sign-off report written from that database seemed older than it. The
copy now keeps the files' times (commit 7d12ca0), and the manifest names
the ECO's sign-off runs and their verdict on the handed-off layout instead
of the last sign-off row of the run table (commit 6cad032). With both
changes ``make handoff`` passed on this build, and ``make handoff-bad``
saw every hand-off check fail on its bad input.

Because the release commit must rebuild and hand off in one clean run,
closing run 6 repeated the whole run at 6cad032 (record closing_6). Its
layouts and sign-off figures equal those of this run, which were recorded
in ``runs/signoff.csv`` by this run's ``--record`` and committed with
6cad032.
