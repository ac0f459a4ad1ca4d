.. ============================================================================
.. model_enable_1.rst
.. Model fix for a port enabled before its base time
.. ============================================================================

===========================================
Port enabled before its base time, run 1
===========================================

Section 6 of the Interface and Register Manual states that a port which
takes a list change while disabled, and is enabled before
``ADMIN_BASE_TIME``, keeps every gate closed from the enable to the base
time, and that entry 0 of the new list then starts as for a request on an
enabled port. The gate schedule engine does this. The reference model
instead started the new list at the enable, because the phase that it
added for the enable came after the phase of the pending change and
replaced it. No run enabled a port in that state, so the fault was never
seen.

1. Fix
======

The model's port control handling now keeps the pending change, its base
time and whether entry 0 has been read, apart from its list of phases. A
phase added at a write replaces those still to come. An enable with a
change pending gives a phase that is closed until the base time and then
runs the new list from the base time, or from the entry 0 read when the
base time has passed by the enable. The cases that the manual did not
cover were read from the RTL and written into section 6 of the manual: a
write that sets ``GATE_ENABLE`` and ``CONFIG_CHANGE`` together, a disable
and enable before the base time, and an enable after a swap made while the
port was disabled, where the list keeps its phase to the base time and
catches up through the entries since.

The new run ``enable`` checks these cases, with ``mac_gate`` compared with
the model in every cycle and two streams of minimum frames on every port
concerned, so that each grant is judged against the close times. It covers
a request on a disabled port without a list (port 7) and with one (port 6),
a disable and enable before the base time (port 11), a request on an
enabled port followed by a disable and enable (port 15), an enable after
the base time with ``PORT_CTRL`` read while still disabled (port 6), an
enable after a swap made while disabled (port 7), eight enables of port 10
swept across the compare that meets the base time, and a core reset
between a request and its base time on port 3, with a ``PORT_CTRL`` write
in the first ring cycle after the reset. To keep twelve runs, ``reset_ring``
and ``reset_ptp`` are now one run ``reset_ring_ptp``, which runs both from
their own power-on.

The sweep judges the bound of the manual rather than one outcome. Entry 0
must end at base + 2,400 ns or later, and either end within the lag of that
time or last its interval from the cycle in which it appeared. Five enables
gave the first outcome and three the second:

::

    INFO port 10 enabled at base -32 ns: entry 0 from base + 104 to base + 2504 ns
    INFO port 10 enabled at base 208 ns: entry 0 from base + 232 to base + 2624 ns
    INFO port 10: entry 0 ended within the lag of base + 2400 ns 5 times, later and one interval after its start 3 times

2. Results
==========

Built with the model of release 1.0, the new run fails at the first check
after port 7 is enabled, 9.4 us before its base time. The model gives the
new list's entry 0 from the enable on, while the RTL holds the gates
closed:

::

    INFO port 7 phase 1: from 28722647256 settle 28722647414 enable 0 list 1 half 1 length 2 start 28722647256 spread 0
    INFO port 7 phase 2: from 28722637816 settle 28722638574 enable 1 list 1 half 1 length 2 start 28722637658 spread 758
    ERROR at 44785.7 ns: mac_gate bit 58 (port 7 class 2) is 0 at 28722638576 ns, the schedule gives 1
    BENCH FAIL: 124 errors

With the new model every run passes on the RTL (``make bench``). The run
times are given in the table below, measured with three runs at a time.
The two reset runs before the change were measured alone.

==================  ===============  =============  ==============
Run                 Before           After          Simulated
==================  ===============  =============  ==============
reset_ring          1.26 s           .              .
reset_ptp           1.33 s           .              .
reset_ring_ptp      .                2.62 s         124 us
enable              .                4.57 s         150 us
all twelve runs     .                39.7 s         .
==================  ===============  =============  ==============

The enable run took 3.4 s alone. It grants 984 frames and sends 152 ring
packets.

3. Mutants
==========

The three control survivors of release 1.0 in the enable logic of the
engine were each run in the mutated bench of the closing build, compiled
with the new testbench and model.

======================  ===================================================================
Survivor                Outcome
======================  ===================================================================
top 99, ``running``     Caught by run enable. ``running`` of port 6 stays set while the
of port 6               port is disabled, so when port 6, after running a list, is enabled
                        with a change pending, its gates stay open and its old list walks
                        on instead of the gates closing until the base time.
partition 96,           Not caught. While a port is disabled, the mutant starts a list in
``start_now``           the engine's registers (current entry, walk, close times), but the
                        disabled branch of the port control keeps ``running`` clear and
                        ``mac_gate`` open. Every start after the next enable loads the same
                        registers again before any of them is used, and the window check
                        ignores close times while the port is disabled.
partition 102,          Not caught. The never-close flags keep their last value while the
``never_load`` of       port is disabled instead of being set, and the window check ignores
local port 3            them then. They are loaded again at the end of the first cycle with
                        ``GATE_ENABLE`` set, so only that cycle's eligibility can differ,
                        in the direction of no grant. The manual leaves a grant in the
                        cycle of an enable free, so no check can ask for it.
======================  ===================================================================

With mutant 99 the run failed at the first gate check after the enable:

::

    ERROR at 45342.6 ns: mac_gate bit 48 (port 6 class 0) is 1 at 28722639136 ns, the schedule gives 0
    BENCH FAIL: 745 errors

Without a mutant the run passes in both mutated benches.

4. Not run
==========

The new runs were not run on the synthesized or routed netlists, which the
next sign-off does, and the sign-off command's mutant and coverage checks
were not run. In the four-state simulator, run enable passed, and so did
reset_ring_ptp from a random start of the design's registers (seed 1). The
catch-up of a list after a swap made while disabled was checked over one
entry only, so the bound of 200 ns per entry in the manual rests on the
engine's read and compare timing and not on a run.
