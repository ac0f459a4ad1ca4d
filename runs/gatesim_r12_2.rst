.. ============================================================================
.. gatesim_r12_2.rst
.. Cause of the gate-level simulation failures of release 1.2
.. ============================================================================

==================================
Release 1.2 gate-level runs, 2
==================================

The six partition runs that failed in run gatesim_r12_1 were repeated on
the synthesized netlist of 8595a10 with the sign-off command's gate-level
simulation (``--only gatesim``, 6 jobs), and then on the RTL built with the
same simulator options and the same start states (its ``.cmd`` files, with
the netlist left out of the file list).

1. Cause
========

The RTL fails exactly as the netlist does when it starts from the same
state::

   RTL, +test=idle, seed 1, random start:  41 errors
      ERROR at 94222.7 ns: port 0 stream 8 was last refilled 164824 ns
      before its read, beyond the sweep period
   RTL, +test=idle, start of all ones:     41 errors
   RTL, +test=idle, start of zeros:         0 errors

So no netlist fault or simulation race was involved. The testbench
released the core reset 13 ns after the PTP reset at the first power-on of
each run. ``time_ns`` has no reset and is undefined until the first time
of day has been carried (manual, section 8), so from any start but zeros
the partitions' first time update loaded the stamp time from a random
``time_ns``. The real time then came as a step inside the 8,192-cycle
hold-off and did not move the stamp time, which kept an offset from
``time_ns[18:3]``. Elapsed times were right, but the model reads
``last_update`` fields as ``time_ns[18:3]``, so every check of a stream or
class word against the model failed. From a start of zeros ``time_ns`` was
0 until the first capture and no offset arose, which is why the RTL
testbench runs passed.

2. Fix
======

The testbench now releases the core reset at the first power-on of a run
120 ns after the PTP reset, once the first time has been carried (commit
f0e9c44). Later power-ons keep the 13 ns, whose old ``time_ns`` is
defined and modelled. The manual, section 8, now states what a core reset
released before the first time is carried leaves: an offset of the stamp
time and of the ``last_update`` fields, with no effect on elapsed times.

=================================  ============  ============  ============
Run (RTL, this simulator)          Start zeros   Seed 1        All ones
=================================  ============  ============  ============
idle, before                       pass          41 errors     41 errors
idle, credit, gates, order,        pass          pass          pass
stress, workload, after
=================================  ============  ============  ============

The gate-level simulation of both levels runs again in the closing run.
