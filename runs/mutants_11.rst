.. ============================================================================
.. mutants_11.rst
.. Mutant draws on the RTL of the window and ring node mends
.. ============================================================================

======================
Mutant check, run 11
======================

The sign-off command drew its mutants on the RTL of the window judgement
and ring node mends (run defects_r12_2) in a first closing attempt at
a0b9303 (runs so_part18 and so_top12, ``make signoff --record``). The
draw follows the RTL, so both levels drew new mutants where the RTL had
changed.

1. Partition
============

The partition's draw caught 25 of 30 against its bar of 26, and its
control draw 15 of 20. The five survivors of the whole draw:

===  ==========================================================  ==========================================
No.  Mutant                                                      Finding
===  ==========================================================  ==========================================
3    ``u_gate_engine.first_checked`` is never reset              No effect at the ports. Its only reader
                                                                 ANDs it with ``first_valid``, which resets
                                                                 to 0 and rises only in the cycle that
                                                                 also clears ``first_checked``. A scratch
                                                                 proof (k-induction, depth 4) held on the
                                                                 mutant, and failed on two controls.
5    entry 3's match in ``commit_entry`` of one port stuck at 1  Differs only when no deficit entry holds
                                                                 the committed class, which no state
                                                                 reached from reset allows. A scratch
                                                                 check of that case never fired in the 12
                                                                 runs.
6    ``pipe_writes[3]`` inverted in the credit unit's            Caught by a new case (commit 0920086, see
     ``fixed_write``                                             below).
8    a new read no longer clears ``read_valid`` in the ring      Differs only between a read's header and
     node                                                        its fifth word, when no header can reach
                                                                 the node. A new case (f73a180) fetches 1
                                                                 to 11 cycles behind a read of another
                                                                 word at every node and passes on both.
17   ``u_ready_sync.first_stage`` of the ring node is never      A site of the ring node mend. Differs only
     reset                                                       for a core reset that spans no clk_ring
                                                                 edge, shorter than the 160 ns minimum of
                                                                 manual section 8. A new case (f73a180)
                                                                 sends accesses at the first two ring
                                                                 edges after a release and passes on both;
                                                                 a 5 ns reset, outside the manual, shows
                                                                 the mutant in a scratch bench.
===  ==========================================================  ==========================================

The new credit case chains 48 frames of one class on a port of each
partition, each pushed 0 to 47 cycles before the done of the frame ahead
of it, and checks the class credit to the unit against the written
credit, every debit and the accrual. On the mutant the credit run fails
with 8 errors, all four ports short of 3 to 5 debits::

   ERROR at 289062.7 ns: port 3 class 0 credit 51580/32 octets and 212/16384
      after 48 frames pushed close to the dones ahead of them, expected
      22198484/16384 octets in all but read 26409172/16384, a grant's debit
      lost or doubled

It passes on the real RTL with the other eleven runs, and adds 48 us of
simulated time to the credit run. With it the partition's draw catches 26
of 30. Survivors 3, 5, 8 and 17 stay: no stimulus that the manual allows
shows them, and the command did not set them aside. The scratch proof and
check of survivors 3 and 5 are not kept in the project.

2. Top
======

The top's draw caught 26 of 30 against its bar of 26, and its control
draw 14 of 20, exactly its bar, so the check passed and the command
reported that nothing failed under the pending row. The survivors are 3,
16, 27 and 28 of runs mutants_8 to mutants_10. Mutant 30 of those runs
(``recent_past`` never reset) is no longer drawn: the draw's last slot now
holds a mutant of the new ``judged_move`` term, which the window run
catches. The command's analysis of 27 and 28 was not decided here either;
the check passes on the new draw, not because those survivors were
decided. The pending row with its ``tool:`` reason was removed, and
``make mutant-standin`` stays among the own checks.
