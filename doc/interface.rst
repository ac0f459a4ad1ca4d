.. ============================================================================
.. interface.rst
.. Ports, registers and ordering rules of Issoire-SHP
.. ============================================================================

==========================================
Issoire-SHP Interface and Register Manual
==========================================

Issoire-SHP is the egress stream shaper of a 16-port Gigabit TSN bridge. It
holds up to ``CANDIDATES`` frame descriptors for each egress port, and grants
a frame to the queue manager when the stream's token bucket, the class's
credit-based shaper and the port's gate control list all allow it. This
manual gives what is seen at the ports and the registers, in enough detail
to verify the block against it. The floorplan, clocking and budgets are in
the Issoire-SHP Specification.

1. Conventions
==============

Bit fields are listed from the most significant bit. Times are in
nanoseconds of the PTP time of day. A cycle is a ``clk_core`` cycle unless
another clock is named. Port numbers run from 0 to 15, and partition ``k``
serves ports ``4k`` to ``4k+3``. The local port of port ``p`` is ``p mod 4``.
Class numbers run from 0 to 7, and stream numbers from 0 to 127 within each
port. ``CANDIDATES`` is 4 in this release.

2. Ports
========

2.1 Top-level ports
-------------------

The top-level ports are listed in the table below. Every input and output is
registered at the top.

=====================  ====  =====  =========  ============================================
Port                   Dir   Bits   Clock      Description
=====================  ====  =====  =========  ============================================
``clk_core``           in    1      .          core clock, 140 MHz
``clk_ptp``            in    1      .          PTP clock, 125 MHz
``clk_ring``           in    1      .          register ring clock, 25 MHz
``rst_core_n``         in    1      async      core reset, active low
``rst_ptp_n``          in    1      async      PTP reset, active low
``rst_ring_n``         in    1      async      ring reset, active low
``qm_desc_valid``      in    1      core       descriptor valid
``qm_desc_ready``      out   1      core       descriptor ready
``qm_desc_data``       in    28     core       port 4, stream 7, length 14, tag 3
``qm_grant_valid``     out   1      core       grant valid
``qm_grant_ready``     in    1      core       grant ready
``qm_grant_data``      out   14     core       port 4, stream 7, tag 3
``mac_done_valid``     in    1      core       transmit-done report valid
``mac_done_port``      in    4      core       port of the retired frame
``mac_done_len``       in    14     core       length of the retired frame, octets
``mac_gate``           out   128    core       bit ``8p+c`` is the gate of class c at port p
``tod_ns``             in    64     ptp        time of day, ns
``ring_in_valid``      in    1      ring       ring word valid (west edge)
``ring_in_data``       in    16     ring       ring word
``ring_out_valid``     out   1      ring       ring word valid (east edge)
``ring_out_data``      out   16     ring       ring word
``scan_en``            in    1      .          scan shift enable
``scan_mode``          in    1      .          scan test mode, bypasses reset synchronizers
``scan_in``            in    9      .          scan chain inputs
``scan_out``           out   9      .          scan chain outputs
=====================  ====  =====  =========  ============================================

``scan_en`` and ``scan_mode`` must be 0 in functional operation. Scan chains
0 to 6 are on ``clk_core``, chain 7 is on ``clk_ring`` and chain 8 is on
``clk_ptp``.

2.2 Partition ports
-------------------

Each partition ``shp_part`` has the ports below. Every input and output is
registered inside the partition. The partition's transfers are the top's,
narrowed to the local port, so they are specified at the top level only.

=====================  ====  =====  ===================================================
Port                   Dir   Bits   Description
=====================  ====  =====  ===================================================
``clk_core``           in    1      core clock
``clk_ring``           in    1      ring clock
``rst_core_n``         in    1      core reset, active low
``rst_ring_n``         in    1      ring reset, active low
``time_ns``            in    64     time of day in the core domain
``desc_valid``         in    1      descriptor valid
``desc_data``          in    26     local port 2, stream 7, length 14, tag 3
``desc_ready``         out   1      descriptor ready
``grant_valid``        out   1      grant valid
``grant_data``         out   15     local port 2, stream 7, tag 3, class 3
``grant_ready``        in    1      grant ready
``done_valid``         in    1      transmit-done valid
``done_port``          in    2      local port
``done_len``           in    14     length, octets
``gate_state``         out   32     bit ``8q+c`` is the gate of class c at local port q
``ring_in_valid``      in    1      ring word valid
``ring_in_data``       in    16     ring word
``ring_out_valid``     out   1      ring word valid
``ring_out_data``      out   16     ring word
``scan_en``            in    1      scan shift enable
``scan_mode``          in    1      scan test mode
``scan_in``            in    8      scan chain inputs (chains 0 to 6 core, 7 ring)
``scan_out``           out   8      scan chain outputs
=====================  ====  =====  ===================================================

3. Queue manager interface
==========================

3.1 Descriptors
---------------

A descriptor offers one frame of one stream as a candidate for its port. It
is transferred in a cycle in which ``qm_desc_valid`` and ``qm_desc_ready``
are both high. The fields of ``qm_desc_data`` are given in the table below.

=========  ======  ==================================================
Bits       Field   Description
=========  ======  ==================================================
27:24      port    egress port
23:17      stream  stream within the port
16:3       length  frame length in octets, without preamble and gap
2:0        tag     echoed in the grant, 7 is reserved
=========  ======  ==================================================

``qm_desc_ready`` is low during a core reset and the memory clear that
follows it (section 8), and high at every other time. It never falls because
a port is full. Flow control is by credit: the queue manager must keep at
most ``CANDIDATES`` ungranted descriptors for any port. A descriptor counts
as ungranted from its transfer until the grant that names it, whether that
grant is a frame grant or a discard grant.

A descriptor is handled as follows, in this order:

1. If the port already holds ``CANDIDATES`` descriptors, the descriptor is
   dropped and ``DROP_FULL`` of the port is incremented. Nothing else
   changes, and no grant will name it. This only happens when the queue
   manager breaks the credit rule.
2. Otherwise it takes a free slot of the port. The stream word is read to
   find the stream's class and burst, and the descriptor becomes a
   candidate. A candidate keeps the class read at its arrival.
3. If its length is above ``MAX_LENGTH`` of its class, or its tag is 7, it
   is marked as a discard and ``DROP_LENGTH`` of the port is incremented.
4. Otherwise, if its length is above ``16 * burst`` octets of its stream
   word, it is marked as a discard and ``DROP_BURST`` of the port is
   incremented. No bucket of that burst can ever hold the frame
   (section 5.1).

A discard is returned in stream order as a discard grant (section 3.2),
which frees the queue manager's place.

A candidate also becomes a discard, counted in ``DROP_BURST``, when a ring
write lowers its stream's burst below its length while it waits. Every read
of the stream word that is broadcast to the port (head refresh, full sweep,
arrival or frame grant of the stream) checks the stream's oldest candidate
against ``16 * burst``. The candidate is therefore marked within 72 cycles
of the write if it is the oldest candidate of its stream, and otherwise
within 72 cycles of becoming the oldest: 64 cycles to the next head refresh
(section 5.1) and 8 cycles to the mark.

Each such candidate leaves by exactly one grant. A candidate whose frame
grant is taken before the mark or in its cycle, on the level from before
the write, keeps that grant and is not counted. A candidate marked before its
frame grant leaves as a discard grant, even if the selection had already
chosen it. Which of the two happens within the 72 cycles is free. The mark
applies only to the candidate that is the oldest at the read, with its own
length, so it never reaches the next descriptor of the stream.

Two kinds of candidate can wait without limit, and are not discarded. They
are given in the table below.

===============================================  =========================================
Candidate                                        Holds its slot until
===============================================  =========================================
frame of a stream of rate 0 whose level is       software writes the stream word with a
below ``32 * length``                            level or rate that lets it pass
frame longer than every window that the window   the port's gate list changes, or the
check (section 5.3) can find for its class       port's ``GATE_ENABLE`` is cleared
===============================================  =========================================

3.2 Grants
----------

A grant is transferred in a cycle in which ``qm_grant_valid`` and
``qm_grant_ready`` are both high. ``qm_grant_data`` holds the port (bits
13:10), the stream (bits 9:3) and the tag (bits 2:0) of the descriptor. The
queue manager may hold ``qm_grant_ready`` low, and the grant then stays on
the port unchanged until it is taken. A grant is made, and its bucket,
credit, deficit and busy-until updates are issued, before its transfer.
``qm_grant_ready`` low delays only its transfer.

A frame grant echoes the descriptor's tag (0 to 6). The queue manager must
hand the frame to the port's MAC. A discard grant carries tag 7. It names
the oldest ungranted descriptor of that port and stream, which the queue
manager must free without transmitting it. A discard grant does not change
any bucket, credit, deficit or the port's outstanding frames.

Grants obey these rules:

- Descriptors of one stream on one port are granted in the order in which
  they arrived, discards included.
- A port has at most two frame grants outstanding, that is granted and not
  yet reported done.
- A frame grant is given only when the stream's bucket, the class's credit
  and the port's gate allow it (section 5) and no earlier debit of that
  stream or class on that port is still being written back.
- Among the eligible candidates of one port, the one whose class has the
  largest deficit is granted, and among equals the oldest (section 5.4).
- Ports of one partition are served round robin, and the four partitions are
  served round robin at the top. The order between ports is otherwise free.

4. MAC interface
================

4.1 Transmit-done
-----------------

The MACs share one transmit-done bus, with at most one report per cycle. A
report in a cycle with ``mac_done_valid`` high retires the oldest
outstanding frame of ``mac_done_port``. ``mac_done_len`` is the length of
that frame in octets, and is what the octet counters add. A report for a
port with no frame outstanding is ignored, and ``SPURIOUS_DONE`` of the port
is incremented. Reports are ignored during a core reset and the memory clear.

Each MAC is expected to hold one granted frame behind the frame on the wire,
so a port has at most two frame grants outstanding. The done of frame N
frees room for the grant of frame N+2.

4.2 Gate state
--------------

``mac_gate`` bit ``8p+c`` is 1 while the gate of class c at port p is open.
While a port's ``GATE_ENABLE`` is 0, all eight of its bits are 1. The gate
state follows the port's operational gate control list (section 6), and
all eight bits are 0 from the event that starts a search until the list is
in phase, a wait for a far entry 0 included (section 6). During
a core reset and the memory clear, ``mac_gate`` is all ones.

4.3 Throughput
--------------

The block makes one selection per port per minimum frame, 94 cycles
(672 ns at 1 Gb/s). When a port has an eligible candidate, the grant that a
transmit-done makes room for reaches ``qm_grant_valid`` at least 9 and at
most 19 cycles after the cycle in which the report is presented on
``mac_done_valid``, while ``qm_grant_ready`` is high. This holds when all 16
ports report in 16 consecutive cycles. A report whose grant meets a step of
the time of day can see that grant up to 4 cycles later (section 9).
Section 5.3 gives the later grant of a frame that fits its gate's window
with little spare.

A port's grant interval is the interval between its reports plus the change
in its done-to-grant time. The grants of every port are exactly as far apart
as its reports when each port's report takes the same place in every burst
of reports on the shared bus, because each grant then meets the same waits
in every burst. The sustained workload runs so: every MAC starts its frames
on one grid of 94 cycles, so the 16 reports of a burst are due in the same
cycle, and they are presented in port order, port p in cycle p of every
burst. Every port is then granted every 94 cycles. In any other order a
port whose report comes d cycles later in its burst than in the burst
before can be granted up to 94 + d + 10 cycles after its previous grant.
The derivation is in the Issoire-SHP Specification, section 3.4.

5. Shaping
==========

5.1 Stream word
---------------

Each stream has one 64-bit word in a stream bank. The fields are given in
the table below. Rates and levels are fixed-point numbers.

=========  ============  ===================================================
Bits       Field         Description
=========  ============  ===================================================
63:45      level         tokens, octets with 5 fraction bits (19 bits)
44:29      last_update   stamp of the last refill
28:13      rate          refill rate, units of 2^-14 octets per 8 ns
12:3       burst         bucket size, units of 16 octets
2:0        class         traffic class of the stream
=========  ============  ===================================================

A rate of 16,384 is 1 Gb/s, so one unit of rate is 61.0 kb/s. Refills and
credit updates are timed by the partition's stamp time, a 19-bit count of
nanoseconds that advances with ``time_ns``, never moves back and moves by
at most 65,536 ns at a step of the time of day (section 9). Its bits 18:3,
the stamp, count 8 ns.
The stored word is refilled and written back at every frame grant of the
stream and at every visit of the full sweep:

- ``elapsed = min((stamp - last_update) mod 65536, 8192)``
- ``level = min(burst * 512, level + floor(rate * elapsed / 512))``
- ``last_update = stamp``

An arrival and the head refresh read the word and compute the same refill
for the bucket-eligible bit, but write nothing back. The head refresh
reads the word of every head candidate at least once in 64 cycles, so a
head whose level has refilled becomes bucket-eligible within 64 cycles
(457 ns) of the refill. The full sweep visits
every word of a bank once in about 3,072 cycles (21.9 us) while the bank
has spare cycles, and at least once in 4,096 cycles, so ``elapsed`` stays
below 3,657 between steps of the time of day. The bound of 8,192 units
(65,536 ns) is reached only by an update across a step. The sweep runs at
most three words ahead of its pace, so in a bank with no other traffic two
visits of one word never come less than 2,880 cycles apart.

A stream's head candidate is bucket-eligible when ``level >= 32 * length``.
A frame grant debits the bucket by ``32 * length`` after refilling it, and
the level never falls below 0. The bucket holds at most ``16 * burst``
octets, so a longer frame is discarded at arrival, or when a lower burst is
written while it waits (section 3.1). A ring write of a stream word stores
the written level, rate, burst and class, and sets ``last_update`` to the
present stamp.

The refill adds whole level units of 1/32 octet and drops the rest of the
product, ``(rate * elapsed) mod 512`` units of 2^-14 octets. Each write-back
therefore loses less than 1/32 octet. No time is lost, because
``last_update`` takes the same stamp from which ``elapsed`` was measured. A
rate that is a multiple of 512 (31.25 Mb/s) loses nothing, and neither does
a refill that is clipped at the burst. For any other rate the loss is
bounded as the table below gives.

=====================  ===============================  ==========================
Write-back             How often                        Loss
=====================  ===============================  ==========================
frame grant            once per granted frame           under 1/32 octet each
full sweep visit       at most once in about 3,072      under 1/32 octet each,
                       cycles, 45,600 times a second    under 1,425 octets/s
=====================  ===============================  ==========================

The sweep's share, under 11.4 kb/s, is less than a fifth of one unit of
rate.

5.2 Class credit
----------------

Each class of each port has two words in the class table. Word 0 holds the
credit state, and word 1 the configuration.

=========  ===========  =========================================================
Bits       Field        Description
=========  ===========  =========================================================
word 0
63:32      credit       signed, octets with 5 fraction bits
31:16      last_update  stamp of the last update
15:0       credit_rest  kept part of the accrual, units of 2^-14 octets
word 1
63:48      idle_slope   units of 2^-14 octets per 8 ns, as the stream rate
47:32      hi_credit    upper credit limit, octets
31:16      lo_credit    magnitude of the lower credit limit, octets
15:0       .            reads 0
=========  ===========  =========================================================

A class is active while it has a candidate on the port, discards included,
or a frame grant outstanding. At the update for a done, the frame that it
retires no longer counts. The credit is updated at every grant and done of
the class, and by a refresh that visits all 32 classes of the partition in
turn, whatever their credit or activity, each at least once in 256 cycles.
Each update first accrues the idle slope:

- ``elapsed`` is taken from ``last_update`` as for the stream word
  (section 5.1)
- ``sum = idle_slope * elapsed + credit_rest``
- ``credit = credit + floor(sum / 512)``, ``credit_rest = sum mod 512``,
  ``last_update = stamp``
- if the class is active and ``credit > 32 * hi_credit``,
  ``credit = 32 * hi_credit`` and ``credit_rest = 0``
- if the class is not active and ``credit >= 0``, ``credit = 0`` and
  ``credit_rest = 0``

A frame grant then subtracts ``32 * (length + 20)``. If the result is below
``-32 * lo_credit``, it is clamped there and ``credit_rest`` becomes 0. A
candidate is credit-eligible while the credit of its class is not negative.
A class whose ``idle_slope`` is 0 is not shaped: its credit and
``credit_rest`` are held at 0 and it is always credit-eligible. A done uses
the configuration that was read at the grant of the frame that it retires,
so two outstanding frames of different classes never mix their slopes.

``credit_rest`` carries the part of each product below one credit unit to
the next update, so it lies from 0 to 511 after every update. Between two
clips or clears a class therefore accrues ``idle_slope`` times the time to
within one unit (1/32 octet), for every ``idle_slope`` from 1 to 65,535 and
at any rate of updates. Because the refresh visits every class, the
elapsed time of every update stays within 256 cycles between steps of the
time of day, and an inactive class is held at a credit of 0. A class that
was idle for any time therefore meets its next frame with a credit of 0, or
with its negative credit recovered for the whole idle time. A waiting class with a
negative credit becomes credit-eligible at the first update that finds its
credit at 0 or above, which comes within 256 cycles (1.83 us) of that
point, and it keeps accruing meanwhile.

A ring write of word 0 stores the credit, ``last_update`` and
``credit_rest`` as written. A ``credit_rest`` above 511 is added as written
at the next update, and a written ``last_update`` far from the stamp
accrues for at most 65,536 ns.

The rules above follow the credit-based shaper algorithm of IEEE Std
802.1Q, section 8.6.8.2. Where they depart from it, the departure and its
reason are given in the table below. A queue of the standard corresponds to
a class of a port, and a queue is empty when its class is not active.

=========================  ===========================  ===========================  ===============================
Case                       IEEE Std 802.1Q              This block                   Reason
=========================  ===========================  ===========================  ===============================
queue empty, credit        the credit is set to 0       the credit is set to 0 at    the credit is computed only at
positive                                                the next update, within 256  updates, and no frame is
                                                        cycles                       judged in between
queue empty, credit        the credit rises at          the same, and an update      as above, and the standard's
negative                   idleSlope and stops at 0     that finds it at 0 or above  stop at 0 gives the same value
                                                        writes 0
frames waiting, credit     a frame may start once the   the head is credit-eligible  the credit is computed only at
reaching 0                 credit is 0                  at the next update, within   updates. It accrues meanwhile,
                                                        256 cycles                   so the class keeps its rate
frame being sent           the credit falls at          ``length + 20`` octets are   the grant comes up to one frame
                           sendSlope while the frame    debited at the grant, and    ahead of the wire, because the
                           is sent                      ``idle_slope`` accrues       MAC holds one frame behind the
                                                        throughout                   frame on the wire. The debit at
                                                                                     the grant stops a second frame
                                                                                     being granted on the same
                                                                                     credit. The net change over a
                                                                                     frame is the same
transmission gate of the   the credit is held while     the credit keeps accruing    the credit unit does not see
class closed               the gate is closed           at ``idle_slope``, up to     the gates. ``idle_slope`` is
                                                        ``32 * hi_credit`` while     the class's rate over the whole
                                                        the class is active          gate cycle, and ``hi_credit``
                                                                                     bounds the burst that the class
                                                                                     sends when its gate opens
class idle for long gets   the credit is 0 and the      the same                     none
a frame                    frame may start at once
=========================  ===========================  ===========================  ===============================

5.3 Window check
----------------

A frame of length L occupies the wire for ``tx = 8 * (L + 20)`` ns. Each
port keeps a busy-until time, the end of the frames that it has been granted.
A candidate of class c is gate-eligible when the port's ``GATE_ENABLE`` is 0,
or when the gate of class c is open now and both

    ``busy_until + 132 + tx <= close(c)``

    ``time_ns + GRANT_LEAD + tx <= close(c)``

hold, where ``close(c)`` is the time at which the gate of class c closes
(section 6). ``GRANT_LEAD`` bounds the time from the selection to the frame's start
on an idle wire, and the queue manager and MAC must start a frame within it.
At a frame grant, ``busy_until`` becomes ``max(busy_until, time_ns +
GRANT_LEAD) + tx``. At a done, ``busy_until`` becomes ``time_ns + tx`` of
the next outstanding frame if there is one, else ``time_ns``. The MAC starts
a frame on the time of day, which ``time_ns`` lags by up to 100 ns (section
9), so the busy term holds 100 ns for that lag and 32 ns for the small moves
of ``busy_until`` of section 9.

Each slot is judged once in every ``CANDIDATES`` cycles, and the judgement
for the cycle after a done is prepared in advance. To keep every judgement
safe until the next one, the time term of the check is taken as
``time_ns + GRANT_LEAD + 8 * (CANDIDATES + 5) + 100`` ns, and as
``time_ns + max(GRANT_LEAD, tx of the next outstanding frame) + 8 * (2 *
CANDIDATES + 7) + 100`` ns for the judgement prepared for a done. A frame
therefore never runs past its gate's close within one operational list
(section 6 gives the case of a list change), but for a frame granted before
a forward change of the time of day (section 9).

A frame that fits at a done with less spare than the margin prepared for it
is granted only after its slot is judged again, up to ``CANDIDATES + 2``
cycles after the 19 cycles of section 4.3 (6 to 14 cycles over the range of
``CANDIDATES``). The same holds for a frame that fits with less than 992 ns
more spare than the margin prepared for a done when a move of
``busy_until`` of 4 ns or more (section 9) comes between that judgement and
the grant. Any other frame that would fit with less spare than these margins
waits for the next window.

5.4 Selection
-------------

A candidate is eligible when it is the oldest candidate of its stream on the
port, when it is bucket-, credit- and gate-eligible, and when the port has
fewer than two frame grants outstanding. A discard is eligible as soon as it
is the oldest candidate of its stream. Each class of each port has a deficit
counter, in octets, clamped to the range -65,536 to 65,535. The selection
grants the eligible candidate whose class has the largest deficit, and among
equal deficits the oldest. The order of a discard grant against the grants
of other streams of the port is free. At a frame grant of class c the
deficit of c is reduced by ``length + 20``. When after that no class of the
port with a candidate has a deficit of 0 or more, every class of the port
gains its ``QUANTUM``. A class without candidates has a deficit of 0. A
discard waiting on the port counts as a candidate of its class in these
rules.

The test for ``QUANTUM`` is made a few cycles after the grant, and both see
a candidate only some cycles after its acceptance. A candidate accepted on
the descriptor pins within 32 core cycles of the grant, before or after it,
may therefore count as accepted after the grant or after the test. A class
whose candidates were all accepted within those 32 cycles can thus be a
class without candidates at the grant, in the test or at both.

6. Gate control lists
=====================

Each port has two lists of 32 entries in the gate list memory, an
administrative one and an operational one. An entry holds the gate states
of the eight classes (bits 31:24, bit 24 + c for class c, 1 is open) and an
interval in ns (bits 23:0). An interval below 1,024 ns is taken as
1,024 ns.

While ``GATE_ENABLE`` is 0 every gate of the port is open and the list is
not read. Writing ``CONFIG_CHANGE`` to 1 asks for the administrative list to
become operational at ``ADMIN_BASE_TIME``, or at once if that time has
passed. At the change, the two halves of the port's list memory swap roles,
``OPER_LENGTH`` takes ``ADMIN_LENGTH``, entry 0 starts, and
``CONFIG_CHANGE`` reads 0 again. The operational list then runs entry by
entry and starts again at entry 0 after entry ``OPER_LENGTH - 1``. A port
whose ``GATE_ENABLE`` is 1 and that has no operational list yet has all
gates closed. Setting ``GATE_ENABLE`` restarts an existing operational list
at entry 0 at once. A change requested while the port is disabled swaps the
halves at the base time, and the list starts when the port is enabled.
If such a port is enabled before the base time, every gate of the port is
closed from the enable until the base time, and an earlier operational list
is not restarted. At the base time the halves swap and entry 0 of the new
list starts as for a change requested on an enabled port, with the enable
taking the place of the request in the timing given below.
``ADMIN_BASE_TIME`` must not be written while ``CONFIG_CHANGE`` reads 1.
On an enabled port, entry 0 of the administrative list is read when the
change is requested, so the list must be written before ``CONFIG_CHANGE``.
A later write of entry 0 is not seen by the change and takes effect from the
list's second pass on. The gate state follows ``time_ns`` within 6 cycles.

A write of 1 to ``CONFIG_CHANGE`` while a change is pending makes no second
change, and one change stays pending. It has entry 0 of the administrative
list read again, at once on an enabled port and at the next enable on a
disabled port. Entry 0 then ends at ``ADMIN_BASE_TIME`` plus the interval
read last, or that interval after the read if the base time has passed.
``ADMIN_LENGTH`` is taken when the change is made, so the last value
written before the change counts. A request that reaches the port in the
cycle in which the change is made delays the change by a few cycles, for
the read. On a disabled port whose entry 0 had already been read, a second
request discards that read. The port then counts as one whose change was
requested while it was disabled and whose entry 0 has not been read, so if
the base time passes before the enable, the list starts at the enable and
not in phase with ``ADMIN_BASE_TIME``.

When the change is requested at least 1 us before ``ADMIN_BASE_TIME``,
entry 0 of the new list ends at ``ADMIN_BASE_TIME`` plus its interval,
whatever the cycle in which the change is made, so the new list keeps its
phase to the base time. When it is requested after ``ADMIN_BASE_TIME``,
entry 0 starts when it has been read, a few cycles after the request, and
ends its interval later. Its gates appear once a compare of that end with
``time_ns`` has found the entry running, up to 4 cycles later than in
release 1.1. A request less than 1 us before
``ADMIN_BASE_TIME`` can give either outcome. In every case entry 0 ends no
earlier than ``ADMIN_BASE_TIME`` plus its interval.

For each port, the end of the current entry and ``ADMIN_BASE_TIME`` are
compared with the same value of ``time_ns``, in one cycle out of every 4. A
compare that finds both reached makes the list change, and the next entry
of the old list is then never applied. The outcome when the current entry of
the old list ends at ``T_end``, near ``ADMIN_BASE_TIME``, is given in the
table below. It holds for a change requested at least 1 us before
``ADMIN_BASE_TIME`` and for ``tod_ns`` advancing at its nominal rate, so that
``time_ns`` steps by 32 ns.

=====================================  ===================================================
``T_end``                              Outcome
=====================================  ===================================================
at ``ADMIN_BASE_TIME`` or later        The change is made at ``ADMIN_BASE_TIME``. An open
                                       or close of class c that the old list would make
                                       at ``T_end`` is not made, and each gate goes
                                       straight to its state in entry 0 of the new list.
64 ns or more before                   The next entry of the old list is applied at
``ADMIN_BASE_TIME``                    ``T_end``, and the change follows at
                                       ``ADMIN_BASE_TIME``.
less than 64 ns before                 The order is free. The next entry of the old list
``ADMIN_BASE_TIME``                    may be applied from ``T_end`` until the change, or
                                       not at all.
=====================================  ===================================================

The close times of the window check (section 5.3) come from the operational
list alone, and a pending change does not shorten them. A frame granted
before the change is therefore judged against the old list and can still be
on the wire when the new list closes its gate. To avoid that, no run of
open entries of the old list may reach past ``ADMIN_BASE_TIME``, for any
class of the port. Every frame that the old list grants then ends by
``ADMIN_BASE_TIME``. At the change, ``close(c)`` of every class becomes the
end of entry 0 of the new list, and the look-ahead extends it from there.

``close(c)`` is the end of the run of consecutive entries, from the current
one on, in which class c is open. The engine looks ahead at most 8 entries.
If the run covers every entry of a list of at most 8 entries, the gate never
closes and the window check passes. Otherwise, if the run reaches the eighth
entry, counting the current one, ``close(c)`` is that entry's end, which is
earlier than the true close and can only delay a frame. While the
engine is still looking ahead after an entry change, the close time used is
the end of the last entry that it has read.

The table below gives how the gates of a port follow an enable, a write
that sets ``GATE_ENABLE`` while it reads 0, by the state of the port's
change at that time. A write that sets ``GATE_ENABLE`` and
``CONFIG_CHANGE`` together counts as a request made while the port was
disabled, followed at once by the enable.

=====================================  ===================================================
Change at the enable                   Gates of the port from the enable
=====================================  ===================================================
none                                   The operational list restarts at entry 0, or every
                                       gate is closed if there is no list yet.
pending, ``ADMIN_BASE_TIME`` not       Every gate is closed until ``ADMIN_BASE_TIME``, and
reached                                the old list is not restarted. Entry 0 of the new
                                       list then starts as for a change requested at the
                                       enable.
made while the port was disabled       Entry 0 of the new list starts when it has been
                                       read, a few cycles after the enable.
made while the port was disabled,      Every gate is closed until a search has brought the
after entry 0 had been read            list in phase with ``ADMIN_BASE_TIME``. The list
                                       then runs as if it had started there, whatever the
                                       time since.
=====================================  ===================================================

Entry 0 of a new list is read once for each request, at the request on an
enabled port or at the first enable after a request on a disabled port.
Clearing ``GATE_ENABLE`` opens every gate and leaves a pending change
pending. An enable before ``ADMIN_BASE_TIME`` that follows such a disable
neither reads entry 0 again nor moves its end, which keeps the timing of the
request or enable that read it. A core reset clears ``GATE_ENABLE`` and any
pending change (section 8), so every gate of the port stays open through an
earlier ``ADMIN_BASE_TIME``.

A port that has to find its place in a list that started earlier finds it
by a search, and does not walk the entries in force since the start. Each
port keeps the end of entry 0 of its list's first pass, ``first_end``. For
a list that runs in phase with its base time it is ``ADMIN_BASE_TIME`` plus
the interval of entry 0 read at the request or enable, and for any other
list it is the start of entry 0 plus that interval. A later write of entry
0 does not move it. A search is started in the following cases:

- at an enable or a list start whose entry 0 has already ended, or whose
  end lies 2^30 ns or more ahead of ``time_ns`` (the last row of the table
  above, and a change that a step of the time of day has passed)
- at a step of the time of day (section 9), on every port whose
  ``GATE_ENABLE`` is 1 and whose list runs or is being searched

The search takes ``T``, the value of ``time_ns`` at its start, and
compares it with ``first_end`` in 64 bits. The outcome is one of the
following:

- ``T`` before ``first_end`` by less than 2^30 ns: entry 0 of the first pass
  is in force and ends at ``first_end``. It shows the gates that entry 0
  holds in memory at the search.
- ``T`` before ``first_end`` by 2^30 ns or more, which only a step back can
  give: the port keeps every gate closed and is searched again until
  ``time_ns`` comes within 2^30 ns of ``first_end``. Entry 0 is then in force
  until ``first_end`` as above.
- ``T`` at or after ``first_end``: the entry in force is found from the
  present intervals of the ``OPER_LENGTH`` entries, as given below.

Each interval is taken as at least 1,024 ns. With ``I(k)`` the interval of
entry k, ``CT`` the sum of all of them and ``A(k)`` the sum of ``I(0)`` to
``I(k-1)``, the entry in force is found as follows:

- ``r = (T - first_end + I(0)) mod CT``
- entry k is in force for the first k with ``r < A(k) + I(k)``
- it ends at ``T - r + A(k) + I(k)``

The list then runs as if its present intervals had been in force since
``first_end``, and the close times of section 5.3 are found from entry k
by the usual look-ahead. Only the first pass uses the interval of entry 0
read at the request. The search and every later pass use entry 0 as it
stands.

The search reads the intervals twice, once for ``CT`` and once to find
entry k. A ring write to the operational list between those reads is
carried out, and its order against the search's reads is free. The entry
found then ends after ``T`` and at most its own interval later. If the
second reads of all ``OPER_LENGTH`` entries find none, the search runs
again.

From the event that starts a search until the port is in phase, that is
until a compare finds the end of its current entry after ``time_ns``, every
gate of the port is closed and no class of the port is gate-eligible.
Entries that end while the search runs are passed behind the closed gates.
One search runs at a time in a partition, and its ports are served round
robin. Every port of a partition is in phase within 2,048 cycles (14.6 us)
of the last event that started a search in that partition, apart from the
wait for a far entry 0 above. For a step of the time of day the event is
taken 2 cycles after the new ``time_ns`` (section 9). The time from
``ADMIN_BASE_TIME`` to a late enable is not limited.

A write of ``PORT_CTRL`` that clears ``GATE_ENABLE``, or writes 1 to
``CONFIG_CHANGE``, while its port searches or waits to search ends the
search, and then acts as if no search had run:

- A disable opens every gate and leaves a pending change pending. The list
  counts as started, so the next enable restarts it at entry 0.
- A change request is taken as a request written together with the enable.
  The old list is not resumed, and every gate stays closed until
  ``ADMIN_BASE_TIME``. Entry 0 of the new list then starts as for a request
  at the enable. If the base time has already passed, entry 0 starts when
  it has been read and ends its interval later.

A write with ``GATE_ENABLE`` 1 and ``CONFIG_CHANGE`` 0 only sets
``ADMIN_LENGTH`` and leaves the search running. A write that reaches the
port in the cycle in which its search loads the entry found acts either as
a write during the search or as a write to a port in phase, and the order
is free. A list start, when a pending change reaches ``ADMIN_BASE_TIME``,
ends any search of the old list, and the new list starts by the rules
above. A step of the time of day during a search starts every search of
the partition again.

7. Register ring
================

7.1 Packets
-----------

The ring is a 16-bit daisy chain on ``clk_ring``. It enters the top's node,
passes partitions 0 to 3 in order, and leaves on the east edge. Each node
delays the words by one ``clk_ring`` cycle. An access is a packet of six
consecutive words with ``ring_in_valid`` high, and packets must be separated
by at least one idle cycle. The words are given in the table below.

======  ==========================================================================
Word    Contents
======  ==========================================================================
0       header: bit 15 write, bit 14 fetch, bits 13:11 hop, bit 10 ack,
        bit 9 status, bits 8:0 zero
1       address
2 to 5  data bits 63:48, 47:32, 31:16 and 15:0
======  ==========================================================================

The top's node is hop 0 and partition k is hop k+1. A node that sees a
packet with ack 0 and hop 0 takes it and sets ack to 1. A node that sees a
packet with ack 0 and another hop decrements the hop and passes it on. A
packet with ack 1 passes unchanged. A packet that leaves the ring with ack
0 named no node.

A write (bit 15 set) stores the data at the address. Its status is 1 when
the node accepted it. A read is done in two packets. The first, with bits 15
and 14 clear, names the address, and its status is 1 when the node accepted
it. The second, with bit 14 set, carries the data of the last read back in
words 2 to 5, and its status is 1 when that data is valid. A node refuses an
access, with status 0, while its previous access is still in progress, and
while its core domain is in reset or its memory clear runs. A refused access
changes nothing. An accepted access is carried out, and read data is valid,
within 8 ``clk_ring`` cycles of the packet's last word, so a fetch that
reaches the node more than 8 ``clk_ring`` cycles after the last word of its
read finds the read complete. A write, or the
first packet of a read, that the node accepts stays in progress for at least
2 ``clk_ring`` cycles after its last word.

A header with bit 15 set is a write, whatever bit 14 holds. A fetch has
status 1 only when the node's last read is complete and no other access of
the node is running, and a fetch with status 0 passes its data words
unchanged. The data of a read stays valid for fetches until the node accepts
its next read. A read that is complete when a core reset starts can still be
fetched after the reset and its memory clear, with status 1 and the data
read before the reset. A read that the reset cuts is fetched with status 0,
and so can be a read that was carried out but not yet complete when the
reset started. A word takes 7 ``clk_ring`` cycles from ``ring_in_data`` to
``ring_out_data``: the top's input and output registers and five nodes.

7.2 Ordering on one word
------------------------

Accesses to one memory word take effect in the order in which they are
issued. A functional event or a ring access that finds a write to its word
still pending waits until that write is done, so no write is lost and every
read-modify-write starts from the latest data. In the class table only the
writes of grants and dones count, and a refresh yields as given below.
A sweep that finds its word pending is skipped, and the word is refilled at
the sweep's next visit.

A ring access waits for the functional events to its word that reached the
memory unit before it, and a functional event that reaches the word while a
ring access waits for it goes after the ring access. In the class table a
done counts as an event on every class word of its port, because its class
is known only when its word is read. When a ring access and a functional
event reach one word in the same cycle, the functional event goes first.
One cycle in every 16 is kept for the ring in each memory, and a ring access
that misses that cycle goes ahead of every new read in each later cycle
until it is served, so a ring access is never starved.

The class refresh of section 5.2 never delays a grant, a done or a ring
access, and its result is written only where nothing else on its word came
first:

- A refresh is not started on a class whose grant or done write is in
  flight, since that write counts as the class's update.
- A grant, a done or a ring write that is issued on a class word while a
  refresh of it is in flight or held drops the refresh, and the class is
  visited again in its next round. A ring write is therefore stored as
  written.
- A grant, a done or a ring access that takes the cycle of a refresh's
  second read has the refresh read again, from the same class.
- A ring read of a word with a refresh in flight returns the word as it
  stood before the refresh, as if the read had come first.

7.3 Partition registers
-----------------------

Each partition node decodes the 16-bit word address below. Unused addresses
read 0, and writes to them are accepted and ignored. Register fields not
listed read 0.

=====================  ==========================  ==================================
Address                Name                        Contents
=====================  ==========================  ==================================
0x0000 to 0x00FF       STREAM_BANK0                stream words, ``{port[0], stream}``
                                                   of local ports 0 and 1
0x0100 to 0x01FF       STREAM_BANK1                local ports 2 and 3
0x0200 to 0x02FF       GATE_LIST                   ``{port, half, entry}``, bits 31:0
0x0300 to 0x033F       CLASS_TABLE                 ``{port, class, word}``
0x0400 + 16q + 0       PORT_CTRL q                 see below
0x0400 + 16q + 1       ADMIN_BASE_TIME q           64 bits, ns, reset 0
0x0400 + 16q + 2       GRANT_LEAD q                bits 15:0, ns, reset 256
0x0400 + 16q + 3       DROPS q                     see below
0x0400 + 16q + 4       PORT_STATUS q               read only, see below
0x0400 + 16q + 8 + c   CLASS_CFG q c               bits 13:0 ``MAX_LENGTH`` (reset
                                                   16,383), bits 31:16 ``QUANTUM``
                                                   (reset 0)
0x0500                 CAPS                        read only: bits 3:0
                                                   ``CANDIDATES``
=====================  ==========================  ==================================

The gate list's ``half`` bit (address bit 5) selects the memory half. The
half in use as the operational list is shown in ``PORT_CTRL``, and a ring
write to it changes the running list. A write to an entry that the
look-ahead has already read may show from this pass or from the next.

The fields of ``PORT_CTRL`` are given in the table below. A write sets
``GATE_ENABLE`` and ``ADMIN_LENGTH`` to the written values, and a 0 in bit
24 leaves a pending change as it is.

=====  ===============  ======  =====  ==================================================
Bits   Field            Access  Reset  Description
=====  ===============  ======  =====  ==================================================
0      GATE_ENABLE      rw      0      gate control of the port (section 6)
13:8   ADMIN_LENGTH     rw      1      entries of the administrative list, 1 to 32
21:16  OPER_LENGTH      ro      0      entries of the operational list, 0 until the
                                       first change
24     CONFIG_CHANGE    rw      0      write 1 to request a change, reads 1 until it is
                                       made
25     OPER_HALF        ro      0      memory half that holds the operational list
=====  ===============  ======  =====  ==================================================

``OPER_HALF`` is 0 after a core reset, so half 0 holds the operational list
and the administrative list is written to half 1. It is inverted at every
list change and at no other time, in the same cycle in which
``OPER_LENGTH`` takes ``ADMIN_LENGTH`` and ``CONFIG_CHANGE`` returns to 0,
so a read of ``PORT_CTRL`` shows the three fields either all before or all
after a change. A change requested while ``GATE_ENABLE`` is 0 inverts it
too, at ``ADMIN_BASE_TIME`` or at once if that time has passed (section 6).
The administrative list of a port is therefore always the half
``1 - OPER_HALF``. ``ADMIN_LENGTH`` reads back as written, but at a change
a value of 0 is taken as 1 and a value above 32 as 32, so ``OPER_LENGTH``
reads 1 to 32 after the first change.

``DROPS`` holds the four counters of the table below, each saturating at
65,535. A write of any value clears all four, and an increment in the cycle
of the clearing write still counts. ``DROP_BURST`` can rise by 2 in one
cycle, when an arrival and a waiting candidate are discarded together.

=====  ===============  ==========================================================
Bits   Field            Counts
=====  ===============  ==========================================================
15:0   DROP_FULL        descriptors dropped for a full port (section 3.1)
31:16  DROP_LENGTH      discards above ``MAX_LENGTH`` or with tag 7 (section 3.1)
47:32  SPURIOUS_DONE    done reports with no frame outstanding (section 4.1)
63:48  DROP_BURST       discards longer than ``16 * burst`` of their stream, at
                        arrival or after a lower burst is written (section 3.1)
=====  ===============  ==========================================================

``PORT_STATUS`` holds the outstanding frame grants (bits 1:0), the
candidates held (bits 7:4) and ``busy_until[31:0]`` (bits 47:16).

7.4 Top registers
-----------------

The top's node decodes the addresses below.

=================  =============  =====================================================
Address            Name           Contents
=================  =============  =====================================================
0x0000 to 0x00FF   COUNTERS       48-bit counters, ``{port[3:0], class, kind}``,
                                  kind 0 frames and 1 octets, writable
0x0100             CAPS           read only: bits 3:0 ``CANDIDATES``
=================  =============  =====================================================

A done report adds 1 to the frames counter and ``mac_done_len`` to the
octets counter of its port and of the class of the frame that it retires.
Counters wrap at 2^48. The counter unit keeps one pending update per port,
and drains all 16 within 64 cycles, or 68 while ring accesses take their
reserved cycles. A port's reports are at least 94 cycles apart, so no
report is lost. A ring read of a
counter returns its value after every report that reached the top at least
64 cycles before the read was accepted. A ring write to a counter within
64 cycles of a report for that counter may land before or after that
report's update, and the order is free.

8. Resets
=========

Each clock has its own active-low reset. A reset is asserted
asynchronously and released through a two-flop synchronizer in each level.
Each reset must be held low for at least 160 ns, which is 4 ``clk_ring``
cycles. That lets the slowest clock's side of every crossing see the reset
through its own synchronizer, so both sides of each handshake restart
together. The table below gives what each reset does alone.

==============  ======================================================================
Reset           Effect
==============  ======================================================================
``rst_core_n``  Clears every candidate, outstanding frame, deficit, credit hold and
                pending counter update, and every register of section 7 but the
                memories. ``qm_desc_ready`` and ``qm_grant_valid`` are low, done reports
                are ignored and ``mac_gate`` is all ones. Ring accesses to the core
                registers are refused. After release all 17 SRAMs are cleared to
                zero in 256 cycles, with ``qm_desc_ready`` still low, so the block
                accepts its first descriptor 256 cycles plus the synchronizer and
                pipeline delay (at most 270 cycles) after release. The PTP and ring
                domains keep running.
``rst_ptp_n``   Stops the time-of-day capture within 3 ``clk_ptp`` cycles of the
                assertion, and a time captured before it stops can still reach
                ``time_ns``. ``time_ns`` in the core domain holds its last value
                until the first capture after release, within 100 ns. Shaping
                goes on with the held time, and the new time is a step of the
                time of day if it differs by more than 1,024 ns (section 9).
``rst_ring_n``  Drops the words on the ring, so ``ring_out_valid`` is low. An access
                in progress is abandoned, and a write that was not yet carried out
                is lost, while a write whose packet ended before the reset may
                still be carried out. Ring words that arrive in the first 2
                ``clk_ring`` cycles after release are dropped, and words of a
                packet cut by the reset may leave the ring, which the ring
                master must discard. Functional traffic goes on.
==============  ======================================================================

The queue manager and the MACs are reset with ``rst_core_n``. After a core
reset the queue manager holds no ungranted descriptors, the MACs hold no
granted frames, and no done is reported for a frame granted before the
reset.

A core reset does not clear ``time_ns``, which keeps following the time of
day, or holds its last value while ``rst_ptp_n`` is low. After power-up it
is defined only once the first time has been carried, within 100 ns of the
first release of ``rst_ptp_n``. If ``rst_core_n`` is released before then,
the first time update takes the undefined value, and the stamp time keeps
an offset from ``time_ns[18:3]`` (section 9) until the next core reset.
Elapsed times, and so refills and accruals, are not affected, but the
``last_update`` fields read over the ring carry the offset. Each partition's
copy of ``time_ns`` is cleared and takes ``time_ns`` in the first cycle after
release. That is the first time update after the reset. It sets the stamp
time (section 9), and it is a step for the gate lists and busy-until times
unless ``time_ns`` is at most 1,024 ns. It comes during the memory clear,
before any list or frame can have started, so no list or busy-until time is
ever based on a time from before the reset.

After ``rst_core_n`` all stream words are zero, so every burst is 0. Every
frame of 1 octet or more that arrives before its stream word is written is
discarded at arrival and counted in ``DROP_BURST`` (section 3.1). All
classes have an idle slope of 0 and are not shaped until word 1 of the class
is written.

9. Time of day
==============

``tod_ns`` is sampled on ``clk_ptp`` every fourth cycle and carried into the
core domain by a handshake. Every partition sees the same ``time_ns`` in the
same cycle, and ``time_ns`` lags ``tod_ns`` by at most 100 ns.

A time update is a cycle in which ``time_ns`` changes, and its change is the
new value less the previous one, taken in 64 bits with a sign. The kinds of
update are given in the table below.

==============================  =======================  ================================
Change                          Kind                     Stamp time
==============================  =======================  ================================
above 0, at most 1,024 ns       normal update            moves by the change
below 0, at most 1,024 ns back  correction, no step      stays
above 1,024 ns forward          step of the time of day  moves by the change, at most
                                                         65,536 ns
more than 1,024 ns back         step of the time of day  moves forward by 65,536 ns
==============================  =======================  ================================

Each partition keeps a stamp time of 19 bits, in ns, whose bits 18:3 are the
stamp of sections 5.1 and 5.2. A step of the time of day moves the stamp
time as the table gives only when no other step came less than 8,192 cycles
(58.5 us) before it. Otherwise the stamp time stays, and every step, moving
or not, starts the 8,192 cycles again. The stamp time never moves back. The
first time update after a core reset sets it to ``time_ns[18:0]``, and
starts the 8,192 cycles when it is a step (section 8). Without steps and
corrections back, its bits 18:3 equal ``time_ns[18:3]`` two cycles late.
After a correction back they run ahead of ``time_ns`` by the size of the
correction, which only the elapsed times use.

A correction back, as a PTP servo makes, is not a step. No search runs and
no busy-until time moves. The current gate entry lasts longer by the
correction, and each busy-until time counts the frames on the wire up to
the correction longer than they are, which can only delay a grant. A
forward change of up to 1,024 ns is a normal update, and it accrues
exactly. When it exceeds the nominal 32 ns of an update, ``busy_until`` of
every port moves forward by the change less 32 ns, modulo 2^32, 2 cycles
after the new ``time_ns``, with the same rules for dones and grants in
flight as at a step (table below). No search runs and no selection under way
is dropped. A move of 4 ns or more keeps the judgement prepared for a done
of a frame that fits with 992 ns, the largest such move, more than its
margin (section 5.3), and drops every other window judgement, which is made
again. A frame
granted before the change, on the wire or held by the MAC, or granted from a
selection under way at the move, up to 3 cycles after it, can end up to the
change past its close.

The outcome of a step of the time of day is given in the table below.

======================  ==============================================================
What                    Outcome of a step
======================  ==============================================================
stream and class        An update whose elapsed time spans a step accrues the real
updates                 time before and after it plus the move of the stamp time,
                        up to the bound of 65,536 ns (8,192 units). A forward step
                        of up to 65,536 ns is thus accrued as the time of day
                        moved. A longer forward step, or a step back of more than
                        1,024 ns, accrues 65,536 ns in all. A step within 8,192
                        cycles of another adds nothing.
gate lists              Every port whose ``GATE_ENABLE`` is 1 and whose list runs or
                        is being searched closes every gate and runs the search of
                        section 6. It is in phase within 2,048 cycles (14.6 us) of
                        the step, counted from 2 cycles after the new ``time_ns``,
                        unless the step went back to 2^30 ns or more before
                        ``first_end``. Such a port keeps every gate closed until
                        ``time_ns`` comes within 2^30 ns of ``first_end``, and
                        entry 0 is then in force until ``first_end``.
pending list change     ``ADMIN_BASE_TIME`` is compared with the new ``time_ns``. A
                        change that a step passes is made at once, and it ends any
                        search of the old list (section 6).
busy-until time         2 cycles after the new ``time_ns``, ``busy_until`` of every
                        port moves by the step, modulo 2^32, so a frame already
                        granted keeps the time that it had left. A done in those 2
                        cycles sets ``busy_until`` from the new time, which is not
                        moved again. A frame grant in flight at the move takes its
                        start from the moved ``busy_until``. Selections under way
                        at the move are dropped and made again, so a port can be
                        granted again from 4 cycles after the move, and the grant
                        that a done makes room for can come up to 4 cycles after
                        the 19 cycles of section 4.3.
======================  ==============================================================
