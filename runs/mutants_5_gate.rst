.. ============================================================================
.. mutants_5_gate.rst
.. Gate engine survivors of release 1.0
.. ============================================================================

=================================
Mutant check, run 5 (gate engine)
=================================

The sign-off runs of release 1.0 (so_part12 and so_top6) left four mutants
alive in the gate schedule engine. Two of them sit in the partition, where
they are mutated in all four partitions, and two at the top:

=============  =============================================================
Mutant         Change
=============  =============================================================
partition 6    enable of the clock gate of the close time of local port 0,
               class 5, inverted
partition 95   ``step_now && extend_close`` inverted in the close-time load
               of local port 1 (class 6 in the netlist)
top 18         clock of the same clock gate of partition 2, local port 0,
               class 4, inverted
top 26         read enable of partition 0's gate list SRAM held high during
               writes
=============  =============================================================

The RTL, the draw and the mutated netlists are those of release 1.0, so the
mutant numbers are unchanged.

1. Case added
=============

Mutants 6 and 95 make a close-time register load in nearly every cycle
instead of only at a list start, an entry change or a look-ahead step. It
then holds ``end_source`` of the port, which outside those cycles is
``time_ns`` plus the interval of the entry that the engine read last. No
run had a frame of class 5 on a local port 0 or of class 6 on a local port
1 whose grant depended on its close time, so the wrong close was never
judged.

The gates run now ends its list part with a case on ports 4 and 5, which
are local ports 0 and 1 of partition 1. Class 5 of port 4 and class 6 of
port 5 are open for 6 us and then closed for 8 us. A 600-octet frame of
each arrives 1.5 us into the first window. It needs 5,388 ns with
``GRANT_LEAD`` and the margin of section 5.3 of the Issoire-SHP Interface
and Register Manual, and 4.5 us are left, so the frame must wait for the
next window, where it fits. The run fails when either port grants before
base + 13.5 us, or has not granted by base + 17 us. The closed entry is the
longer one on purpose. A first version with the closed entry at 4 us caught
neither mutant, because the wrong close, ``time_ns`` plus 4 us, was too
short for the frame as well, and the mutated close happened to match the
true one at the start of the next window.

Both mutants were run in a bench compiled from the sign-off check's own
mutated partition netlist with the new testbench. With mutant 6 the run
failed as below, and with mutant 95 the same three errors came on port 5
(class 6) about 30 ns later:

::

    ERROR at 84169.9 ns: grant port 4 stream 5 at 34359797529 ns: a 600-octet frame of class 5 after GRANT_LEAD 256 ns cannot end before its gate closes
    ERROR at 89146.5 ns: port 4 frame of class 5 (stream 5, 600 octets) from 34359797552 to 34359802514 ns runs past its gate close
    ERROR at 96008.0 ns: port 4 granted a frame that cannot end before its gate closes
    BENCH FAIL: 3 errors

With no mutant the same bench and the RTL bench pass, and all 12 runs of the
RTL bench pass.

2. Survivors that stay
======================

Mutants 18 and 26 change no value that the testbench can judge against the
manual. The reasons, read from the RTL, are given below.

Mutant 18 drives the latch clock gate of the close time of class 4 at port
8 with the inverted clock. The gated clock then rises at the falling edge
of ``clk_core`` in the cycles in which ``close_load`` is high, so the
register takes the same ``end_source`` value half a cycle early. Its only
reader is the refresh stage of the window check, which registers
``gate_open``, ``close_never`` and the close time of the slot's class
together. One refresh per load therefore pairs the old gate with the new
close time:

- At an entry change that closes the class, the stage sees the gate open
  and a later close. The slot's fit flag is then set, but eligibility also
  needs ``class_ok``, which takes the gate as it is from that cycle on, and
  the gate is closed for at least 1,024 ns, far longer than the four cycles
  until the slot is judged again.
- A class that is open in the current and the next entry keeps its close
  time at the change (``keep_close``), so no load happens there.
- At a look-ahead step or a list start with the class open on both sides,
  the new close time is already the one in force. The slot is judged fit
  one refresh earlier, at most ``CANDIDATES`` cycles, and the frame still
  ends before the close that the manual gives.

``mac_gate``, the ring registers and the memories do not see the close
time. A scratch probe on the mutated top netlist fed 1000-octet frames of
class 4 on port 8 with a run of nine open entries, longer than the
look-ahead. With mutant 18, 6 of 23 grants came exactly 4 cycles earlier
than without it (cycle 7,835 instead of 7,839, for example), and the model
accepted every grant and frame. A grant one refresh earlier is inside what
section 5.3 allows, so a check on it would test the refresh phase, which
the manual leaves free, and none was added.

Mutant 26 sets ``A_REN`` in the cycles in which the gate list is written.
The kit's SRAM model then writes through, and ``A_DOUT`` shows the written
word instead of holding the last read word. The engine reads ``A_DOUT`` only
through ``read_word``, which is registered in every cycle and used only two
cycles after a read (``read_valid_2``) or a ring access (``ring_2``). A
write in the cycle after a read changes ``A_DOUT`` at the same edge at which
``read_word`` takes the read data, so ``read_word`` still holds the read
word. A write two or more cycles later falls after the use. The one place
where ``read_word`` follows a write is the answer to a ring write, and the
ring node keeps answer data only for reads (``held_write``), so it never
reaches the ring. The same probe wrote 400 words into partition 0's list
(the administrative half of port 1 and both halves of port 3) while ports 1
and 2 walked lists of 1 us entries, and the grants, the ring reads and
every change of ``mac_gate`` came in the same cycles with and without
mutant 26.

3. Run time
===========

The run times of the gates run in the RTL bench are given in the table
below. The window run and the other ten runs are unchanged.

==========  =================  =================  ===============  ===============
Run         simulated, before  simulated, after   wall, before     wall, after
==========  =================  =================  ===============  ===============
gates       247 us             277 us             5.3 s            5.6 s
==========  =================  =================  ===============  ===============

4. Runs
=======

The runs are given in the table below. The wall times are from a shared
machine.

=====================================================  ===========  ====================================
Command                                                Commit       Result and wall time
=====================================================  ===========  ====================================
``make bench`` (Verilator, all 12 runs)                5af858c      12 of 12 pass (139 s with build)
four-state simulation, gates run                       5af858c      pass (3 s)
partition mutated netlist, gates, mutants 6 and 95     5af858c      both fail (5.8 s and 5.7 s)
partition mutated netlist, gates, no mutant            5af858c      pass (4.6 s)
top mutated netlist, scratch probe, mutants 18, 26     not kept     same verdicts as no mutant
=====================================================  ===========  ====================================

The mutated benches were compiled from the sign-off check's own files of
release 1.0 with this testbench and model in place of theirs, and run with
``+signoff_mutant=N``. The partition's bench was compiled just before the
comment above the case was reworded, which is the only difference from the
committed file. The four-state simulation of the gates run starts its time
of day near 0 ns instead of 25 us before 2^35 ns, so the 32-bit time wrap
of that run is met only in Verilator. The probe of section 2 was a scratch
copy of the testbench and was not kept. Its drain at the end left two frames of port 8
in every run, with and without a mutant, which is a fault of the probe and
not of the design. The sign-off mutant check, coverage, gate-level
simulation and CI were not run for this change, so the new scores are
expected (partition 28 of 30 and 16 of 20, top unchanged) but not measured.
