.. ============================================================================
.. mutants_3.rst
.. Top mutant score after the sweep age case
.. ============================================================================

===============================
Mutant check, run 3
===============================

The top's mutant check had stayed below its control bar. The draw has not
moved since run 2, because the RTL is unchanged since b012b47, so the same
50 mutants were judged on the testbench of 052f53e. The cases of 8a39664
caught mutants 4 and 95, which brought the whole-RTL score to the bar but
left control logic at 13 of 20, one short:

::

    OPEN  mutants      1 of 2 items passed, 2324 s
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

Survivor 93 inverts the address compare that makes the full sweep of
partition 2's first bank skip a word with a write still pending. With the
mutant the sweep skips its word whenever any other word has a write in the
pipeline, which under load is a debit in about one cycle in ten. A skipped
word then waits for the next pass, up to 43.8 us, against the 4,096 cycles
(29.2 us) that the manual allows between two refills.

1. Case added
=============

The workload run now reads 32 idle stream words of ports 8 and 9 (streams
64 to 127) while all 16 ports are sustained, and fails when one was last
refilled more than 4,096 cycles and 1.5 us before its read. The bound is
section 5.1 of the Issoire-SHP Interface and Register Manual. Without a
mutant the oldest word read is 22.6 us old. With mutant 93 one word was
41.7 us old and the run failed:

::

    ERROR at 108742.7 ns: an idle stream word of ports 8 and 9 was last refilled 41712 ns before its read

The reads add about 30 us to the workload run, which stays in one of the
12 runs, so neither bench list changed.

2. Scores
=========

The scores before and after the case are given in the table below. Both
runs of the top used the same draw.

==========  ==================  ==================  ==================  ==================
Level       all, before         control, before     all, after          control, after
==========  ==================  ==================  ==================  ==================
partition   27 of 30 (pass)     15 of 20 (pass)     27 of 30 (pass)     15 of 20 (pass)
top         26 of 30 (pass)     13 of 20 (fails)    26 of 30 (pass)     14 of 20 (pass)
==========  ==================  ==================  ==================  ==================

The partition's figures before are those of its whole sign-off run
so_part8 on 052f53e. The partition keeps the same survivors (5, 6 and 7
over the whole RTL and 95, 96, 99, 102 and 110 in control logic), whose
reasons stand in run 2. With mutant 93 the mutant check's own run of the
workload failed as the scratch run did:

::

    ERROR at 82822.7 ns: an idle stream word of ports 8 and 9 was last refilled 39216 ns before its read
    BENCH FAIL: 1 errors

Coverage stays at 99.1% of lines and 97.7% of branches at the top (1,933 of
1,951 and 711 of 728) and 99.1% and 97.5% in the partition (1,627 of 1,641
and 591 of 606). The 12 runs took 64 s of run time together in the top's
bench check and 69 s in the partition's, against 55 s before, with the
machine loaded by other work.

3. Cases tried and dropped
==========================

Three more cases were written and simulated against single mutants of the
check's own mutated netlist, and were dropped because they caught nothing.
They are listed in the table below.

=============================================  ===========  ==================================================
Case                                           Mutant       Result
=============================================  ===========  ==================================================
24 stream reads of partition 0 under load,     top 109      every fetch was accepted, with and without the
each fetched 8 ring cycles after its last                   mutant, so the node finishes a read in at most 7
word (section 7.1)                                          ring cycles and one more busy cycle stays inside 8
four 1000-octet frames of class 4 on port 8    top 18       no grant before the next opening, with and
that arrive 5 us before the class closes                    without the mutant
32 idle words of ports 10 and 11 under load    top 106      oldest word 11.5 us with the mutant, 21.6 us
                                                            without
=============================================  ===========  ==================================================

4. Survivors
============

The survivors that remain at the top are listed below with the reason that
no case answers them.

==================================  ===========================================================
Survivor                            Reason
==================================  ===========================================================
3, debit queue entry select         reads the wrong entry's flag only with three or more debits
                                    queued behind a ring access in one bank, while a bank gets
                                    at most two debits in 94 cycles
18, close-time clock gate           loads one class's close time half a cycle early; at a close
                                    the window stage pairs the new close with the old open
                                    gate, but the selection also needs the gate open at that
                                    time, which masks the judgement
25, 26, SRAM read enables           read enable during writes and idle cycles, whose read data
                                    is not used
94, staged arrival                  an arrival that cannot issue at once is dropped and picked
                                    again a cycle later, which only delays its class answer
99, running flag of port 6          stays set while the port is disabled, which shows only in
                                    the few cycles between enable and the list start, inside
                                    the 6-cycle gate lag
100, next entry valid at a start    the first walk read loads the true next entry in the cycle
                                    in which the first entry's end is first compared, unless
                                    the engine's ring cycle delays that read, which no time
                                    step of the gates run met
104, ring access order in a bank    a ring access may pass an arrival that waits a few cycles
                                    in the bank, closer than the ports can place the two
106, sweep token count              loses tokens only when the sweep is held off for two ticks
                                    (24 cycles), and the bank has spare cycles at every tick
109, ring node busy flag            one ring cycle longer after a response, still inside the
                                    8 ring cycles of the manual
==================================  ===========================================================

5. Runs
=======

The runs are given in the table below with the commit of each. The wall
times are from a shared machine.

=====================================================  ===========  ====================================
Command                                                Commit       Result and wall time
=====================================================  ===========  ====================================
top ``--only bench,mutants -j 3``                      052f53e      bench pass (603 s), mutants 26 of 30
                                                                    and 13 of 20 (2,324 s)
top ``--only bench,mutants,coverage -j 2``             840b26c      bench pass (1,363 s), coverage pass
                                                                    (1,358 s), mutants 26 of 30 and 14
                                                                    of 20 (4,148 s)
partition ``--only bench,mutants,coverage -j 3``       840b26c      bench pass (1,270 s), coverage pass
                                                                    (1,276 s), mutants 27 of 30 and 15
                                                                    of 20 (2,543 s)
=====================================================  ===========  ====================================

The top's run reported its mutant check as failed for one reason only, the
pending row of the top's mutants under which nothing failed any more, and
the row was then removed. The run was not repeated after that, because the
row changes no check. The three dropped cases were judged only in scratch
simulations of single mutants, not by the mutant check. A first partition
run at ``-j 1`` was stopped during its bench build to finish in time, and
its ``-j 3`` rerun gave the figures above. Gate-level simulation, the
other sign-off checks and CI were not run for this change.
