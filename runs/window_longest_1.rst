.. ============================================================================
.. window_longest_1.rst
.. Window judgement at the longest frames
.. ============================================================================

=============================================
Window judgement at the longest frames, run 1
=============================================

At a transmit-done the selection judges each candidate of the port for the
case of that done. The need is the candidate's wire time plus the wire time
of the frame left behind the retired one, 160 ns and the margin of the
judgement prepared for a done. The released selection adds these in 18
bits (``need_done``). With ``CANDIDATES`` at 4 the margin is 220 ns, so the
need reaches 2^18 ns when the two lengths add up to 32,701 octets, and the
sum then wraps to a few hundred nanoseconds. A candidate whose gate closes
well before its true end is judged to fit and is granted at the done,
against section 5.3 of the Interface and Register Manual. The release 1.1
RTL takes the need in 19 bits.

A frame longer than 16,368 octets is never granted. A bucket holds at most
its burst, and the 10-bit burst field allows 1,023 x 16 octets. The pair of
16,383 octets that ``MAX_LENGTH`` allows at reset therefore never reaches
the window check, and the failing sums that can occur run from 32,701 to
32,736 octets.

1. Cases
========

The cases run at the end of run ``window``, after its earlier checks,
because the bench may have twelve runs at most. Each port holds one case.
Its lists are written to the administrative half with ``MAX_LENGTH`` of
16,383, no quantum and full buckets. Every gate stays closed until a common
base time. Class 0 carries the frames ahead and never closes, and class 1
carries the candidate. Each frame is pushed at the grant of the one before,
so the candidate is first judged at the done of the first frame, behind the
busy-until time of the frame ahead, or when its gate opens. A held
candidate is watched for 2 us after that judgement, about ten times the
longest selection. The cases are given in the table below.

======  ================================  =========================  ===========================  ========
Port    Frames                            Need                       Gate close                   Outcome
======  ================================  =========================  ===========================  ========
0       300, 16,368 behind, 16,368        262,428 ns at the done,    140 us after the done        held
        candidate                         284 ns in 18 bits
1       300, 16,368 behind, 16,333        262,148 ns, 4 ns in 18     140 us after the done        held
        candidate (sum 32,701)            bits
2       300, 16,368 behind, 16,332        262,140 ns, no wrap        140 us after the done        held
        candidate (sum 32,700)
3       300, 16,368 behind, 16,368        262,428 ns                 need + 3 us after the done   granted
        candidate
4       16,368 ahead, 16,368 candidate    busy-until + 131,104 ns    3 us short                   held
6       16,368 ahead, 16,368 candidate    busy-until + 131,104 ns    3 us to spare                granted
7       16,368, ``GRANT_LEAD`` 65,535 ns  196,811 ns from the open   3 us short                   held
8       16,368, ``GRANT_LEAD`` 65,535 ns  196,811 ns from the open   3 us to spare                granted
======  ================================  =========================  ===========================  ========

The close of ports 0 to 2 is placed where the candidate would end on an
idle wire but not behind the frame left on the wire, so only the term for
the frame ahead holds it. The run checks each placement from the measured
done and grant times before it judges the outcome, and reports a
placement that does not test its need.

2. Model
========

The model's grant judge checked the ``GRANT_LEAD`` term of section 5.3 and
left the frames ahead to the frame check at the MAC, which judges a frame
only when it ends. A grant past the close was therefore reported up to a
frame time late, and with no close time. The judge now keeps for each port
the earliest end of its granted frames, as the selection places them, and
reports a grant whose frame, started behind them, cannot end before the
close that the selection saw. The frame check at the MAC now also prints
the close.

The bench's MACs round each frame to whole cycles, up to half a cycle
short, while the selection restarts its busy-until time at every done, so
the earliest end counts each frame half a cycle plus 1 ns short. The
selection may place a frame up to its decision tolerance before the grant
is seen, and under grant backpressure the frame starts later than that.
With the end counted from the grant instead, run ``stress`` reported
grants up to 258 ns past the close behind frames that the queue manager
had held for longer than ``GRANT_LEAD``. The manual leaves such a frame's
end to the queue manager, and the frame check at the MAC passed them.

3. Results
==========

On the release 1.0.1 RTL, run ``window`` fails on ports 0 and 1 at the
grant, 72 ns and 80 ns after the done. Port 2, one octet below the wrap,
is held. The first lines of the log are:

::

    ERROR at 159925.3 ns: grant port 0 stream 22 at 26843705513 ns: the 16368-octet frame of class 1 behind the port's frames ends at 26843967401 ns or later, after the gate close at 26843845564 ns
    ERROR at 159939.6 ns: grant port 1 stream 22 at 26843705529 ns: the 16333-octet frame of class 1 behind the port's frames ends at 26843967137 ns or later, after the gate close at 26843845564 ns
    INFO port 0: 16368 octets behind the done and a 16368-octet candidate need 262428 ns (284 in 18 bits), the gate closes 140108 ns after the done, granted 72 ns after it
    ERROR at 161881.6 ns: port 0 granted the 16368-octet frame 72 ns after the done with 16368 octets behind, 140036 ns before its gate closes
    BENCH FAIL: 4 errors

With the model of release 1.0.1 only the two outcome checks of the run
fail, because its grant judge accepts both grants. On the release 1.1 RTL
every case gives its outcome and the run passes:

::

    INFO port 0: 16368 octets behind the done and a 16368-octet candidate need 262428 ns (284 in 18 bits), the gate closes 140108 ns after the done, not granted
    INFO port 1: 16368 octets behind the done and a 16333-octet candidate need 262148 ns (4 in 18 bits), the gate closes 140100 ns after the done, not granted
    INFO port 3: 16368 octets behind the done and a 16368-octet candidate need 262428 ns (284 in 18 bits), the gate closes 265560 ns after the done, granted 80 ns after it
    BENCH PASS

Every run passes on the release 1.1 RTL in Verilator (``make bench``), in
the simulator with seeds 1 to 4, and for ``stress``, ``gates``, ``enable``
and ``window`` with seeds 5 to 10. On the release 1.0.1 RTL only
``window`` fails. The sign-off command's bench check of the partition
passes all twelve runs, with 36.1 s of RTL simulation. The run times are
given in the table below, from ``make bench`` with one run at a time. The
other runs vary by about 0.5 s from one try to the next.

==================  ==============  ==============  ==============
Run                 Simulated       Before          After
==================  ==============  ==============  ==============
window              129 us, 162 us  2.70 s          3.56 s
all twelve runs     .               40.6 s          43.2 s
==================  ==============  ==============  ==============

The new cases are in their own file, ``tb/shp_tb_long.svh``, and
``tb/shp_tb_runs.svh`` is unchanged. An ECO build that keeps the released
``tb/`` beside the patched copy thus gets the same runs whichever copy
its include search finds first. Built from the patched copy with only that
copy's folder on the include path, the bench passes run ``window`` in both
simulators. The sign-off bench check of that layout also passes all twelve
runs.

4. Not run here
===============

This run did not repeat the cases on the synthesized or routed netlists,
nor run the mutant, coverage and top-level bench checks. The closing run
of release 1.1 ran them (record closing_6). A held candidate is watched
for 2 us and then left waiting, so a grant later in the same window is
judged by the model alone and only while the run lasts. A descriptor of
16,369 to 16,383 octets on a port whose ``MAX_LENGTH`` allows it is taken
as a candidate and never granted, and no run checks that (a rule of use of
the manual, section 5.1).
