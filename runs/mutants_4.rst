.. ============================================================================
.. mutants_4.rst
.. Top mutant score after the list start case
.. ============================================================================

===============================
Mutant check, run 4
===============================

After run 3 the top's mutant check caught 14 of 20 control mutants, which
is exactly its bar, so one lost case would have failed it. This run adds a
case for control survivor 100 and gives the reasons for the survivors that
stay.

Survivor 100 sets ``next_valid`` of one port in partition 3 at a list
start, where the gate schedule engine clears it. The failures below show
that it is local port 1 (port 13). The engine then
takes the next entry that it read for the old list as the entry after
entry 0 of the new one. Normally the first walk read of the new list
returns in the cycle in which the end of entry 0 is first compared, so the
stale entry is never used. When the list starts while a walk read of the
old list is still in flight, that read holds the port's read slot and the
new read returns a cycle or two late. If entry 0 is then already
over, the mutant changes to the stale entry, and the new list runs out of
phase to its base time from then on.

1. Case added
=============

The gates run now ends with one list change on each port of partition 3
alone, the other three ports disabled so that their reads leave the list
memory free. Each port is enabled and first takes list 47 again at a base
time 3 us ahead, so the phase of its old list is known exactly. It then asks for the same list again at a
base time about 7 us ahead, and the time of day steps from 32 ns after an
entry end of the old list to 100 ns past the end of entry 0 of the new one.
The old list's walk reads for that entry end are still in flight when the
new list starts. Section 6 of the Issoire-SHP Interface and Register Manual
states that the new list keeps its phase to the base time, and the gate
checks against the schedule resume 1.5 us after each step.

Without a mutant the gates run passes. With mutant 100, port 13's gates
were out of phase as soon as the checks resumed, and the run stopped at
its error limit:

::

    INFO time step from 34359983764 to 34359987832 ns
    ERROR at 213803.7 ns: mac_gate bit 105 (port 13 class 1) is 0 at 34359989376 ns, the schedule gives 1
    ERROR at 213803.7 ns: mac_gate bit 107 (port 13 class 3) is 1 at 34359989376 ns, the schedule gives 0
    BENCH FAIL: 78 errors

The old list's entry end lies 1.5 to 3.7 us before the new base time. By
the intervals of list 47 the stale entry then puts a list 900 ns or more
out of phase, whichever old entry ends before the step, so the case does
not rest on one alignment. Only port 13 was simulated with the mutant,
because survivor 100 sits on that port alone. The case adds about 59 us of
simulated time to the gates run (188 us to 247 us).

A first version moved the steps of the existing four changes of ports 12
to 15 to 16, 32 and 48 ns after an old entry end, with all four ports
active. It caught nothing. A scratch copy of the testbench that printed
the engine's signals in the RTL showed why: the four ports compare and
read in a fixed rotation, and in every probed step the first walk read of
each new list found the read slot free. That version was dropped, and the
probe was not kept.

2. Scores
=========

The scores before and after the case are given in the table below.

==========  ==================  ==================  ==================  ==================
Level       all, before         control, before     all, after          control, after
==========  ==================  ==================  ==================  ==================
partition   27 of 30 (pass)     15 of 20 (pass)     27 of 30 (pass)     15 of 20 (pass)
top         26 of 30 (pass)     14 of 20 (pass)     26 of 30 (pass)     15 of 20 (pass)
==========  ==================  ==================  ==================  ==================

The figures before are those of run 3, and both runs after were made on
the testbench of 9f46ff5 with the same draw. The top's check printed the
first line below, and its report gives the second for control logic:

::

    PASS  mutants      2 of 2 items passed, 3266 s
    75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Mutant 100 is caught by the gates run, so the top's control score is one
above its bar. Its score over the whole RTL stays at 26 of 30, exactly the
bar, with survivors 3, 18, 25 and 26 and their reasons of run 3. The
partition keeps the survivors of run 3 (5, 6 and 7 over the whole RTL and
95, 96, 99, 102 and 110 in control logic).

The 12 runs took 67 s of run time together in the top's bench check and
62 s in the partition's, against 64 s and 69 s in run 3. The gates run
itself took 10.0 s at the top and 8.3 s in the partition's check.

3. Survivors
============

The survivors that remain at the top are listed below with the reason that
no case answers them. Those of run 3 that are not listed keep the reasons
given there.

==================================  ===========================================================
Survivor                            Reason
==================================  ===========================================================
99, running flag of port 6          ``running`` stays set while the port is disabled. Apart
                                    from the few cycles before a list start that run 3 gives,
                                    this matters only when the port is enabled while a list
                                    change still waits for its base time. Read from the RTL,
                                    the engine then keeps every gate closed until the base
                                    time, and with the mutant every gate stays open. Section 6
                                    of the manual says that enabling restarts the existing
                                    list at once, and that a change requested while disabled
                                    swaps the halves at its base time and starts when the
                                    port is enabled, but not what an enable before the base
                                    time does. The testbench's model starts the new list at
                                    the enable. No case can judge this order until the manual
                                    states it, and it was not simulated.
109, ring node busy flag            keeps the node busy for the one ring cycle in which the
                                    answer of the core side arrives. From the ring this is a
                                    node whose access ends one cycle later, and an access ends
                                    within the 8 ring cycles of section 7.1 either way, so the
                                    mutant is not observable at the ports.
==================================  ===========================================================

4. Runs
=======

The runs are given in the table below. The wall times are from a shared
machine.

=====================================================  ===========  ====================================
Command                                                Commit       Result and wall time
=====================================================  ===========  ====================================
top ``--only bench -j 2``                              9f46ff5      bench pass, 17 of 17 items (424 s)
partition ``--only bench -j 2``                        9f46ff5      bench pass, 16 of 16 items (416 s)
top ``--only mutants -j 2``                            9f46ff5      26 of 30 and 15 of 20 (3,266 s)
partition ``--only mutants -j 2``                      9f46ff5      27 of 30 and 15 of 20 (2,055 s)
=====================================================  ===========  ====================================

The two bench checks ran side by side, and so did the two mutant checks.
The bench checks started seconds before the comment above the case was
reworded, which is the only difference between the file that they may have
read and the one committed. The mutant checks ran on the committed file,
and every run passed there with no mutant on. The case was first judged in
a scratch build of the mutant check's own mutated netlist, with mutant 100
and with none. Gate-level simulation, coverage, the other sign-off checks
and CI were not run for this change.
