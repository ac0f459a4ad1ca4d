.. ============================================================================
.. mutants_5_ring.rst
.. Survivors in ring node, credit, window and counters
.. ============================================================================

===============================
Mutant check, run 5 (ring)
===============================

The sign-off runs of release 1.0 (so_part12 and so_top6) left five
survivors in the ring node, the credit unit, the selection window and the
counter memory. They are listed in the table below with their faults.

=======  =====  =======  ====================================================================
Level    No.    Draw     Fault
=======  =====  =======  ====================================================================
part     5      all      ``tail_wire[0]`` of local port 3's window stuck at 1
part     7      all      read data valid never cleared when the node accepts a new read
part     110    control  ``event_queued[0]`` of the credit unit's event queue stuck at 0
top      25     all      read enable of the counter memory stuck at 1
top      109    control  ``in_progress`` of partition 0's node set in the cycle of a response
=======  =====  =======  ====================================================================

One case was added, and it catches mutant 5. The other four can change no
port or register against the Interface and Register Manual, for the reasons
given in section 2.

1. Case added
=============

``tail_wire`` holds the wire time in octets of the second frame outstanding
on a port. Bit 0 stuck at 1 adds one octet when the frame's length is even,
so at the done of the first frame ``busy_until`` becomes ``time_ns`` plus
the wire time plus 8 ns. The window check and ``PORT_STATUS`` see it, but
in the earlier runs 8 ns was below every tolerance, because ``time_ns``
lags the time of day by up to 100 ns. ``time_ns`` takes the time of day
every fourth PTP cycle, however, so it keeps one phase modulo 32 ns, and
8 ns is then a whole quarter of it.

The window run now ends with a 1500-octet and a 1000-octet frame on local
port 3 of every partition. ``PORT_STATUS`` is read once after the done of
the first frame and once after the done of the second. By section 5.3 of
the manual the first value less the wire time of the second frame and the
second value are both values of ``time_ns``, so they must agree modulo
32 ns, and the first must lie within the time-of-day lag of its done. With
mutant 5 every port failed at once:

::

    ERROR at 130182.7 ns: port 3 busy_until reads 1073869056 after a done with a 1000-octet frame behind, which gives time_ns 1073860896 at the done (reported at 1073860936), and 1073869048 after the last done
    ERROR at 130182.7 ns: port 7 busy_until reads 1073869024 after a done with a 1000-octet frame behind, which gives time_ns 1073860864 at the done (reported at 1073860904), and 1073869016 after the last done
    BENCH FAIL: 4 errors

Without a mutant the four ports give phase 24 at both reads, and all 12
runs pass in Verilator. The window run also passes in the four-state
simulator. The case adds 25 us of simulated time to the window run, as the
table below gives.

=============================  ==============  ==============
Window run                     Before          After
=============================  ==============  ==============
simulated time                 104 us          129 us
Verilator wall time            2.2 s           3.0 s
=============================  ==============  ==============

Both wall times were measured with three runs side by side on a shared
machine. The other 11 runs did not change.

2. Survivors without a case
===========================

Each of the four survivors below was worked through in the RTL, and two of
them were also measured with a scratch copy of the testbench that printed
internal signals. The scratch copy was not kept.

Mutant 7 (part)
---------------

A read header accepted by the node normally clears ``read_valid``. With the
mutant the flag keeps its old value until the read completes, and completion
sets it again from the response either way. Between the two, the node is
still in its access. Until word 5 arrives no header can reach it, because
words 1 to 5 of the same packet follow. From word 5 until the response,
``pending`` or ``request`` holds ``in_progress``, so every access and fetch
is refused whatever ``read_valid`` holds. A header in the cycle of the
response sees ``read_valid_now``, which is taken from the response in both
designs. A ring reset clears the flag in both. The stale flag could only be
seen by a fetch after a read packet that the host cuts short, without a ring
reset, so that the read is accepted but never launched. Section 7.1 of the
manual defines an access as six consecutive words, so that packet is outside
the interface and has no specified outcome. No case was added.

Mutant 109 (top, partition 0)
-----------------------------

``in_progress`` is ``pending | (request & ~completing)``. The mutant drops
``~completing``, so the node also refuses a header in the one ring cycle in
which the response arrives. A cycle later ``request`` is 0 and both designs
accept. By section 7.1 a node may refuse until 8 ring cycles after the
packet's last word, so the mutant can be seen only for an access that takes
all 8. The scratch testbench recorded the first accepting cycle of every
access in all 12 runs. It was 3 to 4 ring cycles after the last word in
partition 0, and at most 5 in every node under the workload. The only longer
accesses, up to 8 cycles, were in the core reset sweep of partition 2, where
the access ends with a refusal from the core side. Its node then refuses
every header for the memory clear anyway, because its core domain is not
ready. The host sends the next header to a node 9 cycles after the last
word. Mutant 109 therefore changes only a refusal that the manual allows,
and no case was added. The reason given in run 4 stands.

Mutant 110 (part)
-----------------

A ring access to the class table waits for older grants of its class and
older dones of its port that are still queued. The mutant hides entry 0 of
the eight-entry queue from that test, so a ring access can go ahead of an
event in entry 0 that reached the unit first, at the ring's reserved cycle.
That reverses the order of two accesses to one word. Section 7.2 of the
manual fixes that order by the cycle in which each reaches the word, which
the ports do not show. The scratch testbench measured the longest wait of an
event in the queue at 12 cycles (86 ns), in the workload run. A ring access
reaches the class table at least two ring cycles and the crossing after
its last word enters the ring, and where in the next ring cycle depends on
the phase of the two clocks. A done reaches the queue a few cycles after its
report, and a grant before it leaves the top. Telling the two orders apart
would therefore rest on internal latencies to well within one ring cycle,
which the manual does not give, and every ring access that can pass a queued
event is one whose order the ports leave open. In none of the 12 runs did
the issue decision of partitions 0 and 2 differ from the mutant's.
No case was added.

Mutant 25 (top)
---------------

With the read enable high during a write, the SRAM model writes through and
its output takes the written word (``RM_IHPSG13_1P_core_behavioral_bm_bist``,
write with ``A_REN`` set). The counter unit samples the memory output every
cycle into ``read_data``. Each word that it reads is used exactly two cycles
after its read: the frames word of an update in step 2, the octets word in
step 3, and the word of a ring read in the cycle of ``ring_ack``, when the
ring node takes ``core_rdata``. The word reaches ``read_data`` at the end of
the cycle after the read. A write in that cycle changes the SRAM output only
at the same clock edge, so ``read_data`` still takes the word that was read.
The cycle table of one update shows it.

=====  =====================  ===============================  ==============================
Step   SRAM access            SRAM output at the end           ``read_data`` at the end
=====  =====================  ===============================  ==============================
0      read frames            frames                           earlier value, not used
1      read octets            octets                           frames
2      write frames + 1       octets (mutant: frames + 1)      octets
3      write octets + length  octets (mutant: octets + len)    octets or frames + 1, not used
=====  =====================  ===============================  ==============================

The cycle after step 3 is an idle cycle, the first read of the next update
or a ring access, and none of them uses ``read_data``. A ring read is always
followed by an idle cycle or a read. Ring writes and the clear answer
without data. No port or register can differ, so no case was added.

3. Runs
=======

The runs are given in the table below. The mutated benches were compiled
from the release 1.0 mutant files of both levels with this testbench and
model in place of their own, and were run with ``+signoff_mutant``.

=====================================================  ===========  ====================================
Command                                                Commit       Result and wall time
=====================================================  ===========  ====================================
all 12 runs, Verilator                                 72b1dce      bench pass (1.2 to 5.2 s each)
window run, four-state simulator                       72b1dce      bench pass
partition mutated bench, window run, mutant 5          72b1dce      bench fail, 4 errors (3.0 s)
partition mutated bench, window run, no mutant         72b1dce      bench pass (2.3 s)
partition mutated bench, window run, mutants 7, 110    72b1dce      bench pass (3.2 s, 2.8 s)
partition mutated bench, credit run, mutant 110        72b1dce      bench pass (5.0 s)
top mutated bench, ringmap run, mutant 109             f1792ed      bench pass, 0 refusals (4.0 s)
=====================================================  ===========  ====================================

The sign-off command's mutant check was not run, so the scores are not
measured. With mutant 5 caught the partition's whole-RTL score should rise
from 27 to 28 of 30, and the other scores should stay as in run 4. The
survivors of section 2 were judged from the RTL and from scratch
simulations of the clean design. Of them only the runs above were repeated
on the mutated benches, and mutant 25 was not simulated. Coverage,
gate-level simulation and CI were not run for this change.
