.. ============================================================================
.. ptp_reset_1.rst
.. PTP reset at a time-of-day capture edge
.. ============================================================================

=====================================
PTP reset at a capture edge, run 1
=====================================

The time unit's PTP reset cleared ``phase`` and ``ptp_toggle``
asynchronously, while ``tod_held`` (64 bits, no reset) loads on
``capture`` (``phase == 3``). A reset in the setup window of a capture edge
could leave each bit of ``tod_held`` old, new or metastable, and with the
toggle at 1 its reset was a change that made the core side load that value
into ``time_ns`` for the whole reset. A capture that crosses a carry then
holds a time microseconds to minutes wrong. Zero-delay simulation cannot
show it, and the top testbench passed.

1. Cause and fix
================

The reset now reaches the capture through two more flops on clk_ptp
(``u_time.u_run_sync``, a ``shp_sync2``), whose output resets ``phase`` and
``ptp_toggle`` on the clock and qualifies ``capture``. The phase restarts at
0, so the first capture comes four cycles after the run level rises, and
``tod_held`` stays unchanged for four PTP cycles after the toggle's reset
however short the reset was (RTL commit 692452a). The first new time after
release now reaches the partitions within 99.7 ns by the derivation of the
specification, section 2.5, against the manual's 100 ns, where the
specification gave 84 ns before.

2. Bench
========

``tb/ptp_reset/shp_ptp_reset_tb.sv`` drives the time unit through the PTP
reset synchronizer, as in the top, and asserts the reset 2.0, 0.25 and
0.1 ns before and 0.1 and 2.0 ns after a capture edge for 160 ns, and 0.1 ns
before and after one for 3 ns, each with the toggle at 0 and at 1. Each case
moves the time of day so that its capture crosses a multiple of 2^20 ns
(the first crosses 2^40 ns). A monitor stands in for metastability: where
the load enable changes away from a clk_ptp edge within 0.3 ns before or
0.2 ns after one, every bit that the load would change is made unknown.
``make ptp-reset`` runs it in four states on seeds 1 to 4, which set the
core clock's phase, and ``make ptp-reset-before`` runs seed 1 on the time
unit of commit f2a89c8 and passes only if five listed failures appear.

3. Results
==========

The two time units gave the results in the table below.

==================================  ===================  ======================
Figure                              f2a89c8, seed 1      692452a, seeds 1 to 4
==================================  ===================  ======================
verdict                             PTP RESET FAIL       PTP RESET PASS
errors                              19                   0
unknown loads of ``tod_held``       6                    0
cases with ``time_ns`` unknown      3 (26, 26, 5 core    none
                                    cycles)
first new time at the partitions    not judged           95.0 to 99.3 ns
after release, worst of the seed
==================================  ===================  ======================

Some of the failure lines on the time unit of f2a89c8 follow::

   ERROR toggle 1, reset 0.25 ns before the capture edge for 160 ns: time_ns unknown (0000010000XxxxX0) 25.9 ns after the assertion
   ERROR toggle 1, reset 0.10 ns before the capture edge for 3 ns: time_ns unknown (0000010000XxxxX0) 26.0 ns after the assertion
   ERROR toggle 0, reset 0.25 ns before the capture edge for 160 ns: capture changed 7.75 ns after a clk_ptp edge, not at an edge
   ERROR toggle 0, reset 0.10 ns after the capture edge for 160 ns: ptp_toggle changed 0.10 ns after a clk_ptp edge, not at an edge
   ERROR toggle 0, reset 0.10 ns after the capture edge for 3 ns: tod_held loaded 31.90 ns after a toggle change, within four PTP cycles

A copy of the new time unit whose phase restarts at 2 passed every case but
one, which failed with ``tod_held loaded 24.00 ns after a toggle change,
within four PTP cycles`` (toggle 0, 0.1 ns after the edge, 3 ns). That is
the reason for the restart at 0.

4. Other runs and what was not run
==================================

On the new RTL the four-state bench after reset passed (``make xprop-rtl``,
2 threads), and the sign-off command's design and bench checks of the top
passed, 14 and 17 items, the bench in 618 s at 2 jobs. The top synthesized
to 7,072 cells and 1,963 registers with the run level's two flops kept.

The crossings and structure checks of the top did not run: the command
stopped on the missing partition views (``build/part/shp_part.lef`` and
``build/part/shp_part_slow_1p08V_125C.lib``), which only a routed partition
gives. The crossing reason of ``u_time.tod_held`` was rewritten for the new
design but is not yet judged. The bench models no metastability of the run
level's own first flop, and the offsets on both sides of the edge stand for
both ways in which it can resolve. Gate-level runs of the bench, timing and
layout were not run.
