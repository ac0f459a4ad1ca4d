.. ============================================================================
.. mutants_8.rst
.. Mutant draw of the release 1.2 RTL after the area passes
.. ============================================================================

======================
Mutants, run 8
======================

The area changes of run area_r12_2 rewrote many expressions of the
partition, so the sign-off command's mutant check drew anew at both levels
(``signoff run signoff/shp_part.toml`` and ``signoff/shp_top.toml`` with
``--only lock,design,bench,coverage,mutants``). Three draws were made as
the RTL and testbench moved. The last ran on the release branch at
4f5612a with the configurations' patience at 6. The bars are 26 of 30
mutants over all modules and 14 of 20 in control logic.

1. Cases added
==============

Each case below checks only what the Interface and Register Manual fixes,
passes on the unmutated RTL, and was shown failing with its mutant on the
sign-off command's mutated design rebuilt with the new testbench.

=====================  ===========================================  ==========================================
Mutant                 Case                                         First failing line with the mutant
=====================  ===========================================  ==========================================
top 5 of run 7, walk   gates: two list changes on port 1 whose      mac_gate bit 9 (port 1 class 1) is 0 at
tag of port 1          base time comes 128 ns after an entry end,   37369658044 ns, the schedule gives 1
                       while a look-ahead read is in flight
partition 0, burst     order: frames waiting in slots 0 to 2 of     burst lowered under waiting frames: port 9
hit of slot 2          port 9 with their bursts lowered             DROPS reads 0002000000000000, DROP_BURST
                                                                    must be 3
top control, search    enable: a late enable of port 1 of           enable 10 ms after the base time: port 1
result of port 1       partition 0                                  gates read 00 14786 ns after the trigger
                                                                    acted, the list in phase gives c3
partition control 90,  gates: lists across a 2^24 ns and a 2^27 ns  list across a 2^27 ns boundary: port 2 did
close-time carry       boundary with class 1 open across them      not grant a class 1 frame by 37446741752
                                                                    ns, with its gate open until 37446748112
=====================  ===========================================  ==========================================

Run mutants_7 named port 2 for its survivor 5. The draw's text gives the
index of the netlist's array, which runs the other way, and the mutated
register is port 1's walk tag, as the mutated netlist shows.

Two faults of the new deficit entries that the bench did not see (a
deficit written in the cycle a class enters, and a tie at 0 with a new
class) are caught by two order cases, a class entering beside a charge
and beside a class at 0.

2. Results
==========

The figures of the last draw are given in the table below.

=========  =====================  =====================  ==========================
Level      All modules            Control logic          Verdict
=========  =====================  =====================  ==========================
partition  26 of 30 caught        14 of 20 caught        pass
top        25 of 30 caught        14 of 20 caught        fail on the first bar
=========  =====================  =====================  ==========================

The partition's survivors are 3, 4, 5 and 8 of the whole draw and 91, 93,
99, 100, 101 and 104 of the control draw. They were not worked through in
this run.

3. Survivors of the top's draw
==============================

Each survivor of the top's draw over all modules was worked through. None
is reached by a case that a rule of the manual can fail.

======  ================================================  ================================================
Number  Change                                            Finding
======  ================================================  ================================================
3       debit queue of partition 1: the "behind a ring   lets a debit pass a ring write that waits on
        write" flag read from another entry               the same stream word; the manual leaves that
                                                          order free within the 320 ns of the access
17      clock of one close-time register of partition 2  loads it half a cycle early; the window check
        inverted at its clock gate                        may see the new close time one judgement early,
                                                          within the lag that the manual allows
27      counter memory read enable held at 1              the read data is registered at the edge after
                                                          each read, before a later cycle can change the
                                                          memory's output, so no output changes
28      gate list memory of partition 0 reads during      as for 27
        writes
30      recent_past of port 1 of partition 0 loses its    during a reset of at least two clocks, as the
        reset                                             specification requires, busy_past is held at 1,
                                                          so the register's input is 0 and it is cleared
======  ================================================  ================================================

The sign-off command replaces a mutant that a proof shows changes no
output, and sets aside one that changes only a RAM's pins while idle or
reads that no output uses. Survivors 27, 28 and 30 are of those kinds, but
their proofs ended undecided at the default time-out and again at a
patience of 6. The top's check therefore stands as a pending row whose
reason starts with ``tool:``, and ``make mutant-standin`` compares every
output of the top, cycle by cycle, over every bench run with each of the
three changes applied from the testbench, against the unchanged design.
