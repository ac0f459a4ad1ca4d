.. ============================================================================
.. mutants_2.rst
.. Mutant scores of both levels after directed cases
.. ============================================================================

===============================
Mutant check, run 2
===============================

The sign-off command's mutant check draws 30 mutants over the whole RTL and
20 more in control logic, and the testbench must catch 26 and 14 of them at
each level. The partition's check mutates every copy of ``shp_part`` inside
the top's testbench, and the top's check draws from the whole design. Both
checks ran with ``--only bench,mutants -j 2`` on commit b012b47, and the
coverage check ran afterwards on the same commit.

1. Scores
=========

The first runs on the testbench as it stood (f0b28e4) left the survivors
that the cases below answer. The table below gives the scores before and
after.

==========  ==================  ==================  ==================  ==================
Level       all, before         control, before     all, after          control, after
==========  ==================  ==================  ==================  ==================
partition   20 of 30            13 of 20            27 of 30 (pass)     15 of 20 (pass)
top         22 of 30            10 of 20            25 of 30 (fails)    12 of 20 (fails)
==========  ==================  ==================  ==================  ==================

Every run passes with no mutant at both levels, and the workload still
gives 13 cycles from done to grant and a grant interval of 94 cycles.
Coverage stays at 99.1% of lines and 97.5% of branches in the partition and
99.1% and 97.7% at the top. The mutant checks took 1,453 s for the partition
and 3,101 s for the top.

2. Cases added
==============

Each case checks what the Issoire-SHP Interface and Register Manual states
at the ports or in the registers. The table below names the case, the run
that holds it and the mutants that it now catches.

=============================================  ==========  ===========================================
Case                                           Run         Mutants caught
=============================================  ==========  ===========================================
every grant judged against the class deficits  window      partition 1, 25; top 9, 30
(section 5.4), ports held closed until their
candidates are in
minimum frames behind a 3 us ``GRANT_LEAD``    window      partition 29
near each close (section 5.3)
fastest class of each gated port closed, 2 us  stress      partition 27, 30; top 28
leads, list restarted after a swap while off
``DROPS`` kept across writes to the port's     ringmap     partition 104
other registers (section 7.3)
an empty-bucket head in every slot, granted    ringmap     partition 10, 109; top 90
only once its refill covers it
refill across a forward step of the time of    idle        partition 2
day, checked exactly (section 5.1)
done of a second frame updates its own class   credit      top 103
after the first frame's done (section 5.2)
=============================================  ==========  ===========================================

The stress run joins both bench lists, which now hold 12 runs. The 12 runs
simulate 1,424 us, against 1,130 us for the 11 runs before, and took 30.7 s
and 32.9 s of wall time together in the two checks, on a machine with a
load of about 12.

3. Survivors
============

The survivors that remain are listed below with the reason that no case
answers them.

==================================  ===========================================================
Survivor                            Reason
==================================  ===========================================================
partition 5, tail wire bit 0        moves ``busy_until`` after a done by 8 ns, below the 100 ns
                                    by which ``time_ns`` may lag the time of day
partition 6, 95; top 18             close times of one port or class loaded in the wrong
                                    cycles; in the runs they only held frames back inside their
                                    window, which no check times on a gated port
partition 7, read data valid        a fetch could see it only after a packet cut short, whose
                                    outcome the manual leaves free
partition 96, 102; top 99, 100      list state of a disabled or just started port (start,
                                    never-close flag, running flag, next entry); in every run it
                                    was overwritten before the gates or the window used it
partition 99, 110; top 104          ring access waits on other words, or on an arrival not yet
                                    issued; only latency moves, within the 8 ring cycles
top 3, 4                            debit queue three deep behind a pending ring access, and a
                                    list read in flight at a list start; no run reaches them
top 25, 26                          SRAM read enable during writes and idle cycles; the read
                                    data is not used
top 93, 106                         full sweep skips a word or loses a token under load; the
                                    oldest idle word read under the workload was 21.5 us old,
                                    inside the 29.2 us bound
top 94                              staged arrival dropped and picked again, which only delays
                                    its class answer
top 95                              port pointer of partition 0 moves while the grant register
                                    waits; the first grants of four ports opened by ring writes
                                    did not come in a fixed order, so no case checks it
top 109                             ring node busy one ring cycle longer after a response, never
                                    met by a host that waits 9 ring cycles
==================================  ===========================================================

The top stays below both bars. Its next cases are a round-robin check on
ports that open in one cycle, which a single ring write cannot do, and a
sweep age check over more words of one bank under a longer load.
