.. ============================================================================
.. defects_r12_2.rst
.. Done-to-grant loop at a forward update, ring node reset window
.. ============================================================================

===================================
Release 1.2 port defects, run 2
===================================

Two defects of the release 1.2 RTL at 80514e9 were mended in one revision
of the RTL, each with a test that fails on that RTL and passes on the new
one. The tests were written from the manual and the defects' descriptions,
apart from the RTL changes.

1. Defects, causes and mends
============================

=========================  ====================================  ===========================================
Defect                     Cause                                 Mend
=========================  ====================================  ===========================================
A done that meets a        Every busy-until move of 4 ns or      The judgement prepared for a done is kept
forward update of the      more dropped every window judgement,  across the move when it holds with 992 ns,
time of day sees its       the one prepared for the done         the largest move of a normal update, to
grant past the 19-cycle    included, and the slot waited for     spare, taken from the rest of its own
loop                       its next judgement                    comparison and used up at the move
                                                                 (774b3da). The judgement for the present
                                                                 case is still dropped.
A ring access whose        ``u_ready_sync``, the node's copy     The node's core reset clears that copy at
header reaches its node    of ``core_ready`` on ``clk_ring``,    once (53bb95b). It is released while
just after ``rst_core_n``  had no reset and saw the core reset   ``core_ready`` is still low for the memory
falls is accepted and not  two ring edges late                   clear.
carried out
=========================  ====================================  ===========================================

A first form of the first mend (99bb094) judged every check also with
the spare, and kept the judgement for the present case as well. It
added 1,189 cells and 12,256 um2 to the partition's synthesis, against
595 cells and 5,094 um2 for the kept form (run layout_r12_6). A frame
judged for the present case is granted without a done, so only the
judgement for a done bears on the loop.

The manual's margin of the judgement prepared for a done now names its
start, ``max(GRANT_LEAD, tx of the next outstanding frame)``, and a frame
that fits at a done with less spare than that margin, or with less than
992 ns more at a move, is granted after its slot is judged again, up to
``CANDIDATES`` + 2 cycles after the 19-cycle loop (manual, sections 4.3,
5.3 and 9). The specification gives the derivation in section 3.8.

2. Tests
========

Each test failed on the RTL of 80514e9 and passed on the mended RTL (774b3da
with 53bb95b), in the simulator's two-state bench (``make bench-NAME``):

=========================  ===========================  ===============================================
Defect                     Test                         Failure on 80514e9
=========================  ===========================  ===============================================
Loop at a forward update   gates run: sustained         24 errors; done to grant 9 to 22 cycles, grant
                           workload on all 16 gated     intervals up to 103 cycles (21 of 24 changes
                           ports, 24 forward updates    gave 96 to 103), e.g. ``after a change of
                           of 36 to 1,024 ns after      680 ns in cycle 89 of the slot, 2 grants came
                           80 ns of standing time, on   late, the latest of port 3 22 cycles after its
                           24 cycles around the burst   transmit-done, over 19``
                           of dones
Ring access at reset       reset_core run: 30 accesses  all 30 accepted, e.g. ``ring write of hop 1
                           at the top and the four      address 0402 with rst_core_n falling 21.6 ns
                           partitions, writes and       before its header: status 1, the access must
                           reads, header 4 to 77 ns     be refused, and the word reads 256 after the
                           after the reset starts       clear, not carried out``
=========================  ===========================  ===============================================

On the mended RTL the gates case grants 9 to 13 cycles after each done
and every port every 94 cycles, and the reset case refuses all 30
accesses. The other ten runs pass on the mended RTL. A scratch run of the
reset case with every offset moved to 4 ns after the header's edge saw
all 30 accepted, as they must be, so the case's edge count is right.

The report of the ring node defect counted 22 of 30 accesses accepted;
the case counts all 30, since every offset of 4 to 77 ns lies within the
two ring edges of the copy's lag.

3. Costs and what was not run
=============================

The gates run grows from 463 to 664 us of simulated time (11.2 to 16.3 s
of wall time on a loaded machine), and reset_core from 198 to 302 us (5.7
to about 7.2 s). The four-state simulator's runs of reset_core, the
gate-level runs and the cases on release 1.1 were not run on the new
cases before the closing run. With four candidates most forward updates
push the worst done-to-grant time on the old RTL only to 15 to 19 cycles,
so the gates case fails on that RTL mainly through its grant-interval
check, and on its 19-cycle check after one change of the 24.
