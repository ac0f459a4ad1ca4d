.. ============================================================================
.. mutants_9.rst
.. Mutant draws on the RTL with the defect mends
.. ============================================================================

=====================
Mutant check, run 9
=====================

The sign-off command drew its mutants again on the RTL with the defect
mends of run defects_r12_1 (``--only mutants``, 5 and 6 jobs, tree of
4002107), and again in closing run 7 at 612a3ef with one more case. The
top's draw also ran with the configuration's patience raised from 6 to 30,
in a copy of the configuration that was not kept.

1. Partition
============

The first draw caught 25 of 30, against the bar of 26. One survivor was
new, in the window check's busy term that the mends changed::

   4  rtl/part/shp_select_window.sv:189: u_select.g_port[1].u_window.
      frame_time[5] inverted in 'frame_time + 18'(160 + LAG_MARGIN +
      MOVE_MARGIN)'

It moves the busy term's need by 32 ns either way, by bit 2 of the length.
The window run now holds a frame on port 1 that would end 104 to 128 ns
before its close behind ``busy_until`` (length bit 2 set) and grants one
that ends 136 to 160 ns before it (bit 2 clear), the rule of the manual,
section 5.3 (commit c3f7eb1). With the mutant forced, the run fails on
both::

   ERROR at 160046.7 ns: busy term near a close: port 1 granted a
      143-octet frame ... that ends 120 ns before its gate closes ...,
      less than the 132 ns of the busy term
   ERROR at 167379.5 ns: busy term near a close: port 1 did not grant a
      248-octet frame that ends 144 ns before its gate closes ..., more
      than the 132 ns of the busy term

In closing run 7 the partition catches 26 of 30 and 15 of 20, and both
bars pass. The survivors 3 (``first_checked`` without reset), 5 (deficit
commit entry), 6 (credit unit's fixed write) and 8 (ring node read valid)
of the whole draw and 91, 99, 100, 101 and 105 of the control draw were
not worked through in this run.

2. Top
======

=====================  ===============  ===============  =====================
Run                    All (bar 26)     Control (14)     Verdict of the check
=====================  ===============  ===============  =====================
patience 6             25 of 30         passes           open (pending row)
patience 30            25 of 30         passes           fail (no pending row
                                                         under the copy's name)
=====================  ===============  ===============  =====================

The survivors are those of run mutants_8 (survivor 17 there is 16 here)::

   3   shp_bucket.sv:168: bit 1 of 'debit_behind_q[debit_head]' inverted
   16  shp_clock_gate.sv:13: clock inverted at a close-time gate
   27  shp_sram_256x48.sv:19: u_counter.u_memory.read_enable stuck at 1
   28  shp_sram_256x32.sv:19: '~write' stuck at 1 (gate list read enable)
   30  shp_select.sv:608: recent_past is never reset

The command's analysis of 27, 28 and 30, which are of the kinds that it
sets aside or replaces by proof, stayed undecided at a patience of 30 as
at 6, so the pending row with its ``tool:`` reason stays, naming both
attempts. The control draw passed in both runs.
