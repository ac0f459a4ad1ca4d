.. ============================================================================
.. mutants_5_bucket.rst
.. Bucket update survivors of release 1.0
.. ============================================================================

===========================================
Mutant check, run 5: bucket update
===========================================

The sign-off runs of release 1.0 (so_part12 and so_top6) left five mutants
of the bucket update unit alive: partition mutant 99 and top mutants 3, 94,
104 and 106. The RTL is unchanged, so the draw is the same. One case was
added to the idle run, and it catches top mutant 106. The other four change
only the latency of a ring access or an arrival, or the order of a ring
access and a functional event that reach one stream word within a few
cycles of each other. The manual leaves both free at the ports, and the
reasons are given in section 2 with figures from scratch simulations.

1. Case added
=============

Top mutant 106 forces bit 0 of ``full_tokens`` to 1 where the sweep adds a
token, in bank 1 of partition 2 (ports 10 and 11). A count of 0 then becomes
2 at a tick, and a count of 2 becomes 0. In a bank with spare cycles every
tick gives two visits, so the full sweep visits each word every 1,536
cycles instead of 3,072. Section 5.1 of the Issoire-SHP Interface and
Register Manual gives about 3,072 cycles, and its table of truncation loss
counts at most 45,600 visits a second, so twice the visits double the bound
on the loss. The case of run 3 looked only for words refilled too late,
which this mutant never causes.

The idle run now reads stream 120 of ports 0, 2, 4 and so on to 14, one
idle word in each bank of every partition, in rounds of about 4.6 us during
the first 60 us of its idle time. Each change of a word's ``last_update`` is
a visit of the full sweep, and the interval between two changes must lie
between 2,880 and 4,096 cycles, with 100 ns either side for the steps of the
time of day. The lower bound is 15/16 of 3,072 cycles. In an idle bank the
RTL visits a word exactly every 3,072 cycles, and the three tokens that a
busy bank can hold shorten that to no less than 3,036. The first value read
may still be the one written by the memory clear, so only intervals between
two changes are judged, and a word that shows none fails the run.

Without a mutant every bank showed visits 21,920 to 21,952 ns apart, in
the Verilator bench, in the mutant check's own bench and in the four-state
simulator. With mutant 106 the idle run failed on port 10:

::

    ERROR at 55022.7 ns: port 10 stream 120 was refilled by the sweep at 27112021208 and 27112032152 ns, 10944 ns apart
    ERROR at 64542.7 ns: port 10 stream 120 was refilled by the sweep at 27112032152 and 27112043128 ns, 10976 ns apart
    INFO sweep visits of an idle word of each bank came 10944 to 21952 ns apart
    BENCH FAIL: 4 errors

The reads take place during the idle time that the run already had, so the
run grows by only the last round of reads. The run times are given in the
table below, from the mutant check's bench of closing run 3 before the
change and the same bench rebuilt with the new testbench after it.

=========  ====================  ====================  ==================
Run        simulated, before     simulated, after      CPU, before/after
=========  ====================  ====================  ==================
idle       140 us                142 us                3.06 s / 3.15 s
=========  ====================  ====================  ==================

The other eleven runs are unchanged. All twelve pass in the project's own
Verilator bench, where the idle run took 2.8 s.

2. Survivors kept
=================

The four survivors left are described below. Their figures come from
scratch copies of the RTL with each fault put in by hand and counters added
in the bucket unit. Faults 3, 94 and 104 ran in all twelve runs and fault 99
in the workload and stress runs. The figures are given in the table below.

==============================================  ========  ==============
Figure                                          No fault  With the fault
==============================================  ========  ==============
longest ring wait in a bank, workload run       2         5 (99)
longest ring wait in a bank, stress run         1         7 (99)
ring wait at which fetches are first refused    29 to 31  .
longest arrival wait in a bank, stress run      8         11 (94)
behind debits at the head of a queue            0         0 (3)
ring writes past an older arrival of the word   0         0 (104)
==============================================  ========  ==============

Waits are in cycles. The last two rows count events over all twelve runs.

The refusal threshold was found by holding every stream bank's ring access
for a set number of cycles in the ringmap run. At 28 cycles no fetch was
refused, and at 32 cycles 61 of 475 packets were.

2.1 Partition 99
----------------

The fault makes ``ring_can`` in bank 1 of every partition wait for any
write in stages 1 to 5, not only one to the ring access's own word. The
access still waits for every older event of its word, and later events of
that word are marked behind it, so the order is kept and only the ring
latency grows. Before its reserved cycle the access is held while writes
are in flight or other events take the bank, and each write holds it for at
most 6 cycles. After the reserved cycle the sweep stops, and only writes in
flight and new debits can hold it further. A
bank takes at most four debits within one minimum frame time, two per port,
because a port has at most two frames outstanding. The longest wait seen
was 7 cycles, against the 29 or more that a refused fetch needs. Only four
debits spaced at most five cycles apart, with sweep writes covering the
cycles before the reserved one, could come near that figure. The ports
cannot place them against the bank's cycle counter. A scratch run that gave
bank 1 of every partition 26 bursts of four minimum frames, two on each
port, while reading stream words of that bank over the ring, held no
access longer than 6 cycles, so no case was added.

2.2 Top 94
----------

The fault drops a staged arrival of bank 1 of partition 0 whenever it
cannot issue in the cycle in which it is staged. Its pending bit stays set,
so the round robin stages it again a cycle or two later and it still
counts as older for a ring access. Only the class answer comes later, by
at most 3 cycles in the runs. The manual gives no time from a descriptor to
its candidate becoming eligible, so no check can judge this delay.

2.3 Top 3
---------

The fault reads the behind flag of entry ``debit_head`` with bit 1
inverted, in bank 0 of partition 1. Flags are cleared at every ring issue,
so a set flag always belongs to a debit of the word of the ring access now
pending. A debit queued behind that access then reads a cleared flag and
issues first. This needs the debit to reach the bank after the ring
request and before the access issues. That span is at most the 26 cycles of
section 3.6 of the Issoire-SHP Specification, and it never passed 2 cycles
in the runs. The outcome at the ports (the debit lost under a ring write,
or a read that returns the debited word) is exactly that of a clean design
in which the ring request reaches the bank a few cycles later. Section 7.1
only bounds a ring access to 8 ring cycles after its last word, so the
ports cannot separate the two. The testbench's model treats a ring write
accordingly and lets it act at any time from its first word to its
completion. The opposite case, a debit that waits for a ring access that it
does not follow, only delays it. It would lock the bank only with two
debits of one word queued together, which the grant rule of the manual,
section 3.2, excludes.

2.4 Top 104
-----------

The fault removes older arrivals from ``ring_older`` in bank 0 of partition
0, so a ring write can pass an arrival of its word that is still waiting in
the bank and give the arrival the new class and level. An arrival waits at
most 8 cycles in the runs, so the ring request must reach the bank within
those cycles after the arrival. As for top 3, the result is that of a clean
design with a ring path a few cycles shorter, and the manual gives neither
the arrival's read time nor a lower bound for the ring. A descriptor sent
before the ring write's first word always sees the old class, with or
without the fault, because its arrival has issued long before the write
reaches the bank.

3. Runs
=======

The runs made for this record are given in the table below. No mutant or
bench check of the sign-off command was run.

================================================  ===========  ======================================
Command                                           Commit       Result
================================================  ===========  ======================================
project bench, all twelve runs                    318be1a      BENCH PASS in every run
four-state simulator, idle run                    318be1a      BENCH PASS
closing run 3 mutated top bench, idle, no mutant  318be1a      BENCH PASS
same, top mutant 106                              318be1a      BENCH FAIL, 4 errors
same, top mutants 3, 94 and 104                   318be1a      BENCH PASS
closing run 3 mutated partition bench, idle, no   318be1a      BENCH PASS
mutant and mutant 99
================================================  ===========  ======================================

The mutated benches were compiled from the netlists of closing run 3 with
this testbench and model. The scratch RTL copies and their counters were
not kept. The top's control score should rise from 15 to 16 of 20 with
mutant 106 caught, but that was not measured.
