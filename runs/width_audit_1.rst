.. ============================================================================
.. width_audit_1.rst
.. Audit of every arithmetic width against the manual's extremes
.. ============================================================================

=================================
Width audit, run 1
=================================

Every sum, difference, compare, counter, product and time field of both
levels was derived from the extremes that the Issoire-SHP Interface and
Register Manual allows, by reading the RTL of release 1.0.1 (``rtl/``)
against the manual. The result is section 12 of the Issoire-SHP
Specification: 22 extremes, 107 rows in the tables of the units and the
table of results. Three rows give a result below the manual's intent, and
one range gap was found besides.

1. Findings
===========

The findings are given in the table below.

=====  ==========================  ========================================  ==========================
Row    Signal                      Case                                      Release 1.1
=====  ==========================  ========================================  ==========================
A1     ``need_done``, window       two frames of 16,368 octets need          19-bit sum and compare
       check                       262,428 ns, which 18 bits hold as         (ECO)
                                   284 ns; any sum of 32,701 octets or
                                   more wraps
O2     ``accrual``, credit         an update keeps the floor of the          rule of use: idle_slope 0
       update                      accrual and moves ``last_update``; a      or 64 and more
                                   waiting class is refreshed about every
                                   50 ns, so an idle_slope below 64
                                   accrues nothing and a negative credit
                                   never recovers
O3     ``elapsed_3``, credit       a class not refreshed for more than       rule of use: the accrual
       update                      524,288 ns accrues for the elapsed time   counts the elapsed time
                                   modulo 524,288 ns                         modulo 524,288 ns
G1     bucket and MAX_LENGTH       a frame of 16,369 to 16,383 octets        rule of use: MAX_LENGTH
                                   never fits a bucket (at most 16,368       of a class at most 16
                                   octets) and holds its slot                times each burst
=====  ==========================  ========================================  ==========================

A1 is an overflow against manual section 5.3 and is removed by the ECO of
release 1.1 (specification, section 13). O2 and O3 follow the manual's own
rules of section 5.2, one floor per update and ``elapsed`` modulo 65,536 as
for the stream word. Removing them changes those rules, the set of classes
that the refresh visits and the class table's occupancy (specification,
section 3.5), and a fix takes pipeline registers that carry
``last_update`` to the write-back, so they are not part of this functional
ECO. The manual (sections 5.1 and 5.2) and the integration notes (section
6.1) now state O2, O3 and G1 as rules of use, and the README lists them.

2. Simulations
==============

Two unit benches, written for this audit in a scratch folder and not kept
in the repository, drove one unit alone against the rules above:

- The window check (``shp_select_window`` alone) took 200 judgements over
  pairs of lengths and close times. The RTL of release 1.0.1 failed 51,
  exactly the pairs of 32,701 octets or more, and the patched RTL failed
  none::

     released: RESULT 200 checks, 51 failures
     patched: RESULT 200 checks, 0 failures

- The credit update (``shp_credit`` with the kit's SRAM model) held one
  class at a negative credit of 100 octets and timed its recovery against
  the unwrapped, unfloored accrual. On the RTL of release 1.0.1 the slopes
  1, 2 and 50 never recovered within four times the expected time, the
  slopes 85 to 200 took up to 2.8 times as long, and a class idle for
  524,288 ns before recovery lost the whole idle spell::

     RESULT FAIL slope 50 idle 0 ns: credit_ok 0 after 1148608 ns (rule gives 262144 ns without idle), credit -3199/32 octets
     RESULT FAIL slope 1024 idle 524288 ns: credit_ok 1 after 12864 ns (rule gives 12800 ns without idle), credit 16/32 octets

  These are the outcomes that the manual's rules of section 5.2 give. A
  trial change of the credit pipeline (accruals below 1 octet held, with
  ``last_update`` kept, and every class refreshed) recovered every case
  within 4% of the unfloored rule, but it changes the manual's rules and
  the class table's occupancy and was not taken into release 1.1.

The bench of the project, with its twelve runs, passed on the RTL with
the window patch alone and with the trial credit change as well. None of
its runs reaches the long frames, slow slopes or long idle spells above,
which is why the window run gained the cases of ``eco/tb.patch``
(record window_longest_1).

3. Not checked
==============

Queue depths (bucket debit queue 4, credit event queue 8, grant channel 4)
are taken as structural and were not derived from the manual. A forward
step of ``time_ns`` of more than 2^31 ns would break the 32-bit compares of
the gate engine and the window check, and the manual says only that time
never decreases. Synthesis, timing and mutants were not run on the trial
credit change.
