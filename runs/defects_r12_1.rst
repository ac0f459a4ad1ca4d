.. ============================================================================
.. defects_r12_1.rst
.. Port and PTP reset defects of the release 1.2 RTL
.. ============================================================================

===================================
Release 1.2 port defects, run 1
===================================

Five defects of the release 1.2 RTL at f2a89c8 were mended in one revision
of the RTL, each with a test that fails on that RTL and passes on the new
one. The tests were written from the manual and the defects' descriptions,
apart from the RTL changes.

1. Defects, causes and mends
============================

=========================  ====================================  ===========================================
Defect                     Cause                                 Mend
=========================  ====================================  ===========================================
``busy_until`` reads 32    The step's difference ``delta`` was   ``move_ns`` is registered with the pulse
after a core reset         reloaded by the update that followed  ``busy_move`` (commit 1de3dc6)
                           the first one a cycle later
Frame behind a held frame  ``busy_until`` at a done counts from  The busy term of the window check holds the
ends past its close        ``time_ns``, which lags the time of   100 ns lag allowance (cb1a871), and 32 ns
                           day, and the busy term had no lag     for small moves (9f388b3)
                           allowance
Frame judged behind a      Normal forward updates never moved    Every forward update above 32 ns moves
frame on the wire ends     ``busy_until``                        every ``busy_until`` by the excess, with the
past its close after a                                           step's safeguards (9cdff83)
forward change
PTP reset tears the held   The asynchronous reset of ``phase``   The reset reaches the capture through two
time of day                and ``ptp_toggle`` changed the        flops on clk_ptp (692452a)
                           holding register's load enable and
                           the handshake bit off the clock
Walk read of the old list  Entry change and list start in        A walk read is also dropped when its walk
taken as entry 1 of a new  consecutive cycles each inverted the  moved in its issue cycle (8975a47)
list                       1-bit walk tag
=========================  ====================================  ===========================================

Dropping every window judgement at each busy-until move made a done that
met a move wait up to ``CANDIDATES`` + 2 cycles beyond the 19-cycle loop,
and a servo's rate corrections move the time of day by a few ns at many
updates. Moves below 4 ns therefore keep the judgements, and the busy term
holds 32 ns for the at most eight such moves that a judgement can see.

2. Tests
========

Each test failed on the RTL of f2a89c8 (the testbench with the new cases,
``signoff run --only design,bench`` at both levels, and the two unit
benches in the simulator):

=========================  ===========================  ===============================================
Defect                     Test                         Failure on f2a89c8
=========================  ===========================  ===============================================
``busy_until`` after reset reset_core run, 8 resets     ``port 13 PORT_STATUS reads 0000000000200000
                           of 160 to 400 ns near        after a core reset of 268 ns ... busy_until
                           2^40 ns                      32 must lie from 100 ns before ...``
Held frame                 window run, port 10          ``port 10 granted a 285-octet class 0 frame ...
                                                        that ends 9.5 ns after its gate closes``
Forward change             gates run, port 9            ``port 9 granted a 415-octet class 0 frame ...
                                                        ends 625.4 ns after its gate closes behind the
                                                        frame on the wire``
Every frame by its close   MAC model, every run         enable run: 12 class 6 frames 2.3 to 22.1 ns
                                                        past their close
PTP reset                  ``make ptp-reset``           ``time_ns unknown (0000010000XxxxX0) 25.9 ns
                                                        after the assertion`` (19 errors, run
                                                        ptp_reset_1)
Walk tag                   ``make gate-unit``           ``new entry 1: gates 24 ... the new list gives
                                                        06`` (16 errors)
=========================  ===========================  ===============================================

On the new RTL (tree of 4002107) every test passes: the partition's bench
16 of 16 and the top's 17 of 17 (``--only design,bench``, 3 jobs each),
with done to grant 13 cycles and a grant interval of 94 cycles at both
levels, ``make gate-unit`` (``GATE UNIT PASS``) and ``make ptp-reset`` on
four seeds (first new time at the partitions at most 99.3 ns after
release). ``make gate-unit-before`` and ``make ptp-reset-before`` pass,
finding their failure lines on the RTL of f2a89c8.

3. Not checked
==============

The "every frame by its close" check allows 1 ns and the delays that the
testbench adds itself. No run exercises a busy-until move of 4 ns or more
that meets a done on a gated port, so the ``CANDIDATES`` + 2 cycle bound of
the manual, section 9, is derived and not measured, and no run drives a
time of day that moves by 33 to 35 ns at updates.
