.. ============================================================================
.. top_slew_1.rst
.. Signal slew over its limit at the top's time bus
.. ============================================================================

=====================
Top slew, run 1
=====================

The whole sign-off run so_top3 of the top, on the partition of run
so_part9, failed its electrical check on two pins at the slow corner, in
both modes::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_time.tod_sample[35]$_DFF_P_/D 1.23 ns (at most 1.2), rebuffer1036/X 1.226 ns (at most 1.2)

The run so_top2 before it had passed the same check on the previous
partition.

1. Cause and fix
================

The pins lie on one net of the time bus, driven by a buffer that the
repair stage had put in. The repair judges slew on the flow's nominal
extraction, in which the net stayed under 1.2 ns, and sign-off's slow
corner takes 12% more wire capacitance. The repair stage now holds
signal slew at 90% of the 1.2 ns limit in its own session (commit
b09362f), so that such a net is repaired before sign-off sees it. The
committed constraints keep 1.2 ns.

2. Results
==========

The top's repair stage was rebuilt with the change in a scratch build
folder, on the same partition and earlier stages. The table below
compares it with the layout of so_top3.

==============================  ==============  ==============
Figure                          so_top3         top_slew_1
==============================  ==============  ==============
pins over the slew limit        2               0
electrical check                17 of 19        19 of 19
flow setup and hold             +0.29, +0.11    +0.28, +0.11
router violations               0               0
flat setup, slow (own check)    +0.005 ns       +0.005 ns
top hold buffers                7.02%           7.01%
own checks                      pass            pass
==============================  ==============  ==============

In the scratch build the repair resized one cell for slew. Sign-off was
run on it with ``--only electrical`` alone, and the project's own checks
passed on it.

3. Not checked
==============

The whole sign-off run of the top with this change has not been run, so
timing, DRC, LVS and the other checks of the changed layout are open.
The flat setup slack of +0.005 ns at the slow corner lies inside
partition 3, from ``u_ring_node.core_addr[4]`` to input ``A_DIN[56]`` of
stream bank 1, the same kind of path that leaves the partition's own
sign-off +0.062 ns. It is met, with nothing to spare.
