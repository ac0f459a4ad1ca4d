.. ============================================================================
.. specification.rst
.. Structure, floorplan, clocking and budgets of Issoire-SHP
.. ============================================================================

=========================
Issoire-SHP Specification
=========================

Issoire-SHP is the egress stream shaper of a 16-port Gigabit TSN bridge,
built on IHP SG13G2 for a 20-year, 125 C mission profile. It runs at
140 MHz and holds 17 single-port SRAMs in four identical hardened partitions
and a top. The requirements estimate about 69,500 placed cells. Synthesis of
the present RTL gives 43,482 cells for each partition and 7,018 for the
top's own logic, 180,946 in all (section 1.1). Each partition shapes four egress
ports. A frame is granted when its stream's token bucket, its class's
credit-based shaper and its port's gate control list allow it, and a
deficit-weighted tree picks one eligible frame for each port. The top steers
descriptors, arbitrates the grants of all 16 ports, distributes the time of
day and counts frames and octets.

What is seen at the ports and registers is specified in the Issoire-SHP
Interface and Register Manual, cited here as the manual, and is not repeated.
Measured figures name the run record that gave them. Figures marked as
estimates have not been measured yet, and each is replaced by the figure of
the first run that measures it.

1. Design and levels
====================

1.1 Levels
----------

The design is implemented and signed off at the two levels in the table
below.

=========  ==========  ========================================  ======================
Level      Module      Instances                                 Sign-off configuration
=========  ==========  ========================================  ======================
top        shp_top     1                                         signoff/shp_top.toml
partition  shp_part    u_part0 to u_part3, west to east, all R0  signoff/shp_part.toml
=========  ==========  ========================================  ======================

Partition k serves ports 4k to 4k+3. The partitions are instantiated without
parameter overrides, so one layout serves all four, and every value that
differs between them is a port or a ring register.

The cell counts of each level are given in the table below. The estimate
is that of the requirements, for placed cells. The synthesis figures are
those of the present RTL with ``CANDIDATES`` at 4, before scan insertion
and layout, with registers in parentheses. The sign-off limits hold a
planned size, and the sign-off size check allows a synthesized netlist of
up to 1.5 times that size. The partition's planned size is its synthesized
size at ``CANDIDATES`` of 4, rounded. Placed figures follow from the layout
runs.

=========  ==========  =================  ==============  ==========
Level      Estimate    Synthesis          Planned size    Size check
                                          in the limits   ceiling
=========  ==========  =================  ==============  ==========
partition  15,000      43,482 (9,552)     43,500          65,250
top, own   9,500       7,018 (1,961)      19,000          28,500
logic
block      69,500      180,946 (40,169)   .               .
=========  ==========  =================  ==============  ==========

1.2 Sizing
----------

``CANDIDATES`` in the package ``shp_pkg`` is the number of selection
candidates per port. It was planned at 8 and may be set from 4 to 12, and it
is set to 4 in this release. The first synthesis gave 43,482 cells at 4,
46,526 at 6, 49,617 at 8 and 58,228 at 12 (the run record of the partition
synthesis and CANDIDATES), so 4 lies nearest the estimate of 15,000 cells.
Every value misses that estimate by far. The slots, their comparators and
the tree cost about 1,550 cells for each two slots per port, and the fixed
units (gate engine, credit and bucket pipelines with their multipliers,
register block and deficit engine) take about 37,000. Throughput does not
depend on ``CANDIDATES``. More than 8 slots would add one tree stage, which
the loop's margin absorbs (section 3.3), and more head refresh reads, which
the stream banks' spare cycles absorb (section 3.5). Software reads the
value in ``CAPS``.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

Three clocks enter on the west edge. They are asynchronous to each other in
both modes. Their frequencies and the logic on each are given in the table
below.

===========  ================  ========  ================================================
Clock        Function mode     Shift     Logic
===========  ================  ========  ================================================
clk_core     140 MHz, 7.14 ns  20 MHz    shaping units, memories, counter unit, core
                                         side of every crossing
clk_ptp      125 MHz, 8.0 ns   20 MHz    time-of-day input, capture and sending side of
                                         its handshake, top only
clk_ring     25 MHz, 40.0 ns   20 MHz    ring side of the five ring nodes
===========  ================  ========  ================================================

The crossings between the clocks are listed in the table below. A single bit
crosses through a two-flop synchronizer (``shp_sync2``). A word crosses only
as held data, taken when a synchronized handshake bit shows that it is
stable.

=====================  ========  ========  ============================================
Crossing               From      To        Scheme
=====================  ========  ========  ============================================
ring request           ring      core      held address and data, handshake bit
ring answer            core      ring      held read data and status, handshake bit
core ready             core      ring      level through a synchronizer that the
                                           core reset clears
time of day            ptp       core      held 64-bit time, handshake bit, a new
                                           value every fourth clk_ptp cycle
reset of a domain      any       any       level through a synchronizer on the far side
=====================  ========  ========  ============================================

The ring crossings exist in all five ring nodes, one at the top and one in
each partition. In a partition the held read data is the answer register
of the register block, which holds it from the acknowledge until the next
request and has no reset, and the node's ring side reads it in place. The
top's node holds the answer in a register of its own. The time-of-day crossing is at the west end of the top only.
Because a new time is held for four clk_ptp cycles (32 ns), it stays stable
for longer than the three clk_core periods (21.4 ns) that the core side needs
to see the handshake bit and load it. The same four cycles pass between the
handshake bit's return to 0 at a PTP reset and the next load of the held
time (section 3.7).

2.2 Modes
---------

The two modes are named ``func`` and ``shift`` in every constraint file,
configuration and script. Their settings are given in the table below.

=======  ===================  =======  =========  ============================
Mode     Clocks               scan_en  scan_mode  Clock gates
=======  ===================  =======  =========  ============================
func     140, 125 and 25 MHz  0        0          follow their enables
shift    all three at 20 MHz  1        1          open through their test pin
=======  ===================  =======  =========  ============================

In shift mode every chain shifts on the clock of its own domain, and
``scan_mode`` bypasses the reset synchronizers so that the tester holds the
resets directly.

2.3 Resets
----------

Each clock domain has its own active-low reset, ``rst_core_n``,
``rst_ptp_n`` and ``rst_ring_n``. A reset is asserted asynchronously and
released through a two-flop synchronizer (``shp_reset_sync``) in every level
and domain that it reaches. The top passes the reset pins to the partitions
unchanged, and each level synchronizes them itself, so every level leaves
reset two cycles after the pin rises. Because each first stage can resolve
late, two levels may leave reset one cycle apart.

A domain learns of another domain's reset only as a level through a
synchronizer on its own clock, and then returns its side of each handshake
to idle. A glitch on one reset therefore never resets the registers of a
domain that keeps running, but for one synchronizer. The core reset clears
each ring node's copy of the core's ready level at once, because through
the synchronizer alone a node would accept accesses for two ring cycles
after the core has gone into reset, and never carry them out. The copy
comes out of reset low, since the memory clear still runs, so its
release needs no synchronizer on the ring clock. The effect of each reset
alone is given in the table below. What this means at the ports is given in the manual, section 8.

===========  ========================================  ===============================
Reset alone  Cleared                                   Other domains
===========  ========================================  ===============================
rst_core_n   every core-domain control register of     The ring nodes refuse accesses
             both levels: candidate slots, age         to core registers and memories
             matrices, outstanding queues, busy-until  with status 0 from the
             times, deficits, held slopes, credit and  assertion on. Time capture
             debit flags, pending counter updates,     goes on.
             core registers, the core side of every
             ring crossing and each ring node's copy
             of the ready level. SRAM contents stay
             until the clear that follows release.
             The core side of the time crossing is
             not reset, so time_ns keeps following
             the time of day.
rst_ptp_n    capture phase and handshake bit of the    The core side holds time_ns at
             time of day, on clk_ptp after two more    its last value, and shaping
             flops (section 3.7). The input and        goes on with it.
             holding registers have no reset, and the
             held time is kept.
rst_ring_n   ring registers of all five nodes, the     The core side finishes an
             east output register and the ring side    access that it had started and
             of every ring crossing                    drops its answer. Functional
                                                       traffic goes on.
===========  ========================================  ===============================

No port accepts a transfer while the logic behind it is in reset, or while
the memory clear that follows a core reset runs. The table below gives the
reset that blocks each interface and how it is blocked.

=====================  ======================  =====================================
Interface              Blocked by              Behaviour
=====================  ======================  =====================================
descriptors            core reset and clear    qm_desc_ready and desc_ready low
grants                 core reset and clear    qm_grant_valid and grant_valid low
transmit-done          core reset and clear    reports ignored
gate state             core reset and clear    all gates open (all ones)
time of day            PTP reset               tod_ns not sampled
ring words             ring reset              words dropped, ring_out_valid low
ring accesses          core reset and clear    refused with status 0
=====================  ======================  =====================================

2.4 Minimum reset length
------------------------

Each reset must be held low for at least 160 ns, with all three clocks
running. The length is set by the far side of the slowest crossing that the
reset must clear.

A level seen through a two-flop synchronizer is caught for certain only if
it lasts one period of the receiving clock. It then passes the two flops in
two more periods, and the far side needs one more period to bring its side
of the handshake to idle while the reset is still asserted. That is four
periods of the receiving clock. The table below applies this to each reset.

===========  ========================================  ========  ============
Reset        Far sides that it must clear              Clock     Four periods
===========  ========================================  ========  ============
rst_core_n   ring side of the five ring nodes          clk_ring  160.0 ns
             sending side of the time handshake        clk_ptp   32.0 ns
rst_ptp_n    core side of the time handshake           clk_core  28.6 ns
rst_ring_n   core side of the five ring nodes          clk_core  28.6 ns
===========  ========================================  ========  ============

The longest is 160 ns, which is 4 clk_ring, 20 clk_ptp and 22.4 clk_core
cycles. The same minimum applies to all three resets, so that one rule
serves the tester and the chip. Every control register has an asynchronous
reset, so the pipelines are empty from the moment of assertion, whatever the
length. The exceptions are the capture phase and handshake bit of the time
of day, which the PTP reset clears on clk_ptp within four cycles of the
assertion (section 3.7). Data registers without a reset are qualified by a
valid bit that has one. The SRAMs are not reset. They are cleared after
release, as section 2.5 describes, and that clear is not part of the minimum
length.

2.5 Release and first transfer
------------------------------

After ``rst_core_n`` rises, every word of all 17 SRAMs is written to zero,
one address per cycle over 256 cycles (1.83 us), while the blocking of
section 2.3 holds. A core reset during the clear restarts it. The time from
release to the first cycle with ``qm_desc_ready`` high is derived in the
table below.

===========================================================  ======
Step                                                         Cycles
===========================================================  ======
partition reset synchronizer, one cycle late                 3
memory clear                                                 256
clear end to the partition's desc_ready register             1
desc_ready to the top's combining register                   1
top output register of qm_desc_ready                         1
total, against 270 in the manual (section 8)                 262
===========================================================  ======

A descriptor presented while ``qm_desc_ready`` is low is not transferred.
The first descriptor is taken in the first cycle in which it is high.

After ``rst_ring_n`` rises, every ring node leaves reset after two or three
clk_ring cycles. A word that reaches a node in reset is dropped. A node
carries out an access only after it has seen all six words of the packet,
so a packet cut by a reset is never carried out, in whole or in part. The
words left of it may leave the ring as a fragment of fewer than six words,
which the ring master discards. A packet that starts 4 clk_ring cycles
(160 ns) after release or later reaches every node out of reset.

After ``rst_ptp_n`` rises, the first new time reaches the partitions within
99.7 ns: 16 ns for the reset synchronizer, 16 ns for the capture's run
level, 32 ns to the first sample, 21.4 ns for the handshake and 14.3 ns for
the time bus (section 3.7). The manual allows 100 ns.

3. Units and pipeline
=====================

3.1 Partition units
-------------------

Each partition contains the units listed in the table below.

====================  ================  ===================================  ============
Unit                  Modules           Job                                  Memory
====================  ================  ===================================  ============
bucket update         shp_bucket (2),   refill and debit of stream words at  stream banks
                      shp_mult16        grant, class, level and burst check
                                        at arrival, head refresh with the
                                        discard of a lowered burst, full
                                        sweep
credit update         shp_credit,       class credit at frame grant, done    class table
                      shp_mult16        and refresh of all 32 classes,
                                        credit and busy flags, held
                                        configuration of each outstanding
                                        frame
gate schedule engine  shp_gate_engine,  walk of each port's operational      gate list
                      shp_gate_search   list, list swap, gate state and
                                        close times with a look-ahead of 8
                                        entries, in-phase search shared by
                                        the four ports
stamp time            shp_stamp_time    stamp time and its value three       .
                                        cycles earlier, time steps, step of
                                        each port's busy-until
selection tree        shp_select        candidate slots, age matrix,         flip-flops
                                        eligibility, deficit tree,
                                        outstanding queues, busy-until,
                                        port round robin, grant register
ring node             shp_ring_node,    packets, crossing to clk_core,       .
                      shp_part_regs     partition registers
====================  ================  ===================================  ============

The rules that these units implement are in the manual: the stream word in
section 5.1, the class credit in section 5.2, the window check in section
5.3, the selection in section 5.4 and the gate lists in section 6.

3.2 Top units
-------------

The top contains the units listed in the table below. It also holds every
input and output register of the block.

====================  ===============================================  ==============
Unit                  Job                                              Memory
====================  ===============================================  ==============
descriptor steering   queue-manager input registers, steering by       .
                      port[3:2] into one register per partition next
                      to its pins, qm_desc_ready from the partitions'
                      desc_ready
grant arbiter         round robin over the partitions, output          .
                      register held while qm_grant_ready is low
done steering         mac_done input register, one register per        .
                      partition next to its pins
time of day           capture every fourth clk_ptp cycle, handshake,   .
                      time bus of equal depth to every partition
counter unit          one pending update per port (class of the        counter memory
                      retired frame, length), the class from a
                      two-entry queue per port filled by frame grants
ring node             hop 0, top registers, ring output register at    .
                      the east end
====================  ===============================================  ==============

3.3 Transmit-done to grant loop
-------------------------------

A port's grant must reach ``qm_grant_valid`` within 19 cycles of the
transmit-done report that makes room for it (manual, section 4.3). Cycle 0
is the cycle in which the report is on the ``mac_done`` pins, and the top's
input register takes it at the end of that cycle. Each row of the table
below names the registers loaded at the end of the cycle.

=====  ===============  ===================================================
Cycle  Where            Registers loaded
=====  ===============  ===================================================
0      top, south band  done input register
1      top, south band  done register of the partition, next to its pins,
                        after up to 3.1 mm of wire from the middle of the
                        strip (section 5.2), and the port's pending
                        counter update
2      partition        done input register
3      partition        the port's outstanding count, queue and
                        busy-until, its eligibility vector, which
                        already uses the new count and busy-until, and
                        the retiring frame's port and class for the
                        credit unit
4      selection tree   first tree stage
5      selection tree   second tree stage, winning slot
6      partition        grant output register, freed slot, deficits,
                        busy-until, debit and credit events
7      top, north band  arbiter register
8      top, north band  qm_grant_valid and qm_grant_data output register
9      pins             grant visible, 9 cycles after the report
=====  ===============  ===================================================

The new busy-until of a port depends only on ``time_ns`` and the held length
of its next outstanding frame, so it is computed ahead and chosen by the
done in cycle 3. More than 8 candidates need a third tree stage in cycle 6,
and every later row moves one cycle. The grant buses of partitions 0 and 3,
the two farthest from the arbiter, carry one more register at the top
(section 10.2), so their grants are visible in cycle 10.

The partition's grant register passes one grant every two cycles. Its
``grant_ready`` input is registered, so a transfer is seen one cycle late,
and ``grant_valid`` is never high in two consecutive cycles. A port whose
selection is ready while other ports of its partition are ahead of it in the
port round robin waits 2 cycles for each of them.

The grant needs no memory read before it leaves, because every eligibility
input is held in flip-flops: the bucket bit of each slot, the credit and
busy flags of each class, and the gate state and close time of each class.
The memories are read afterwards to write back what the grant changes, as
the table below shows.

=====  ===================================  =====================================
Cycle  Stream bank (debit)                  Class table (frame grant)
=====  ===================================  =====================================
7      read of the stream word              read of word 0
8      read data registered                 word 0 registered, read of word 1
9      elapsed time from the stamp,         elapsed time from the stamp,
       saturated at 8,192                   saturated at 8,192, credit and
                                            credit_rest registered
10     rate x elapsed, first stage          idle_slope x elapsed + credit_rest,
                                            first stage
11     rate x elapsed, second stage         sum of the two partial products
12     refill, clip at burst, debit         accrual sum[31:9] and rest
                                            sum[8:0], clip at hi_credit or
                                            clear, debit of 32 x (length + 20),
                                            clamp at -32 x lo_credit
13     write back, head bucket bit,         write back of credit, stamp and
       debit flag cleared                   credit_rest, busy flag cleared
=====  ===================================  =====================================

The class table column was measured in simulation on the RTL of release
1.2 before its area changes (section 14.4), with cycle 0 the report on the
``mac_done`` pins, and the stream bank column is derived. The area changes
keep every issue and write-back cycle, and the measurement has not been
repeated on them. A done's own update was measured in the same way, as the
table below gives.

=====  ============================================================
Cycle  Class table (transmit-done)
=====  ============================================================
4      read of word 0
5      word 0 registered
6      elapsed time, credit and credit_rest registered
7      idle_slope x elapsed + credit_rest, first stage
8      sum of the two partial products
9      accrual and rest, clip at hi_credit or clear
10     write back of credit, stamp and credit_rest
=====  ============================================================

Release 1.1's table had the done's read in cycle 3 and its write-back in
cycle 9, one cycle early, and the lone grant's write-back in cycle 14, one
cycle late. The measured cycles above replace them.

The multiplier ``shp_mult16`` takes a 16-bit slope or rate and a 14-bit
elapsed time, which saturates at 8,192 units, and gives a 30-bit product.
The first stage forms two 16 by 7 products, of the low and the high 7 bits
of the elapsed time, and the second stage adds them. The kept part of the
accrual, ``credit_rest``, is added to the low product in the first stage,
through an addend input that the bucket units tie to 0, so no stage is
added. The two products hold 46 bits between the stages, where a
carry-save tree over the 15 rows held 59, and synthesis builds them
smaller. The write-back cycles of the tables are those of the RTL of
release 1.1, and they differ from release 1.1's table only by its error. A separate add after the multiplier would have
moved every credit write-back one cycle later, the ring access to about
330 ns and the grant's write-back behind a done to the loop's last cycle.
The elapsed time saturates in the cycle that forms it, from the registered
read data, and the sum fits the product's 30 bits (section 12.3).

The multiply is 16 by 14 bits in two register stages, so that each stage
closes at the slow corner with the grade of section 9. It lies inside the
loop because a port with two free places, after reset or an idle spell, is
granted twice in a row, and the second selection must see the first debit.
That second grant of the same stream waits for the busy flag of its class
to clear in cycle 13. No transmit-done waits on it, so the 19-cycle bound
does not apply to it.

A done sets no busy flag. A done or a refresh can only raise a negative
credit or keep a non-negative one non-negative (manual, section 5.2), so a
grant chosen on the credit flag from before the done is still allowed. Only
a frame grant sets its class's busy flag, from cycle 6 until the write-back.
The done's own update reads word 0 in cycle 4 and writes it back in cycle
10. If the new grant is of the class of the frame that the done retired,
its word 0 read waits for that write-back (manual, section 7.2) and starts
in cycle 11. Its credit write-back then moves from cycle 13 to cycle 17, or
to cycle 18 if the reserved ring cycle of section 3.5 delays one of the two
reads (measured in the same way). A refresh never moves these
cycles, because it yields every cycle that a grant, a done or the ring
wants (section 3.5).

The budget of the loop is given in the table below.

=====================================================  ======
Item                                                   Cycles
=====================================================  ======
report to visible grant, 8 candidates, no wait         9
third tree stage, more than 8 candidates               1
grant bus register of partitions 0 and 3               1
wait in the partition's grant register, four reports   5
in consecutive cycles in the worst order
wait at the top arbiter, one round of 4 partitions     3
worst planned loop                                     19
requirement                                            19
margin                                                 0
=====================================================  ======

With ``CANDIDATES`` at 4 the margin is 1 cycle. The sum takes the worst
wait in the partition and at the arbiter together. With the reports in port
order the partition wait is at most 3 cycles, and the sustained run measures
13 cycles (section 3.4). A grant whose selection meets a step of the time of
day can come up to 4 cycles after this bound, and on a port with
``GATE_ENABLE`` 1 a grant whose done meets a move of the busy-until times
up to ``CANDIDATES`` + 2 cycles after it (section 3.8).

3.4 In-phase burst
------------------

In the sustained run all 16 ports report in 16 consecutive cycles, in port
order. Every stage of the loop up to the partition's grant register takes
one event per cycle. That register passes one grant every two cycles
(section 3.3), so the four ports of a partition wait 0, 1, 2 and 3 cycles
there. The arbiter then passes one grant per cycle, round robin over the
partitions. Where grants of two partitions reach it in the same cycle, one
of them waits a cycle. In this order the last grant before each such
meeting comes from partition 0 or 2, so the round robin serves partition 1
first, and ports 8 and 9 wait. The done-to-grant times that follow are given
in the table below. The testbench reports only the worst, 13 cycles at port
3 (section 11.1).

=========  =========  ============  ==========
Partition  Ports      Without wait  With waits
=========  =========  ============  ==========
0          0 to 3     10            10 to 13
1          4 to 7     9             9 to 12
2          8 to 11    9             10 to 12
3          12 to 15   10            10 to 13
=========  =========  ============  ==========

A port's grant interval is the interval between its reports plus the change
in its done-to-grant time from one burst to the next. That time depends on
the places of the other reports of the burst, through the waits in the
partition and at the arbiter, and on the arbiter's round-robin state, which
the burst before leaves. When every port reports at the same place in every
burst, each grant meets the same waits in every burst, and a port's grants
are exactly as far apart as its reports. The sustained run's MACs start their
frames on one grid of 94 cycles and present the reports of a burst in port
order, so every port is granted every 94 cycles.

In another order the done-to-grant time of a port can change from one burst
to the next by as much as its range allows, which is 9 to 19 cycles. A port
whose report comes d cycles later in its burst than in the burst before
has a report interval of 94 + d, and its grant interval is at most
94 + d + 10. The table below applies this to some orders.

==================================================  ============  ============
Order of the reports of a burst                     Report        Grant
                                                    interval      interval, at
                                                                  most
==================================================  ============  ============
the same in every burst                             94            94
every port one place later than in the burst        95, or 79     105
before, the last moved to the front once in 16      once
bursts
every port one place earlier, the first moved to    93, or 109    119
the end once in 16 bursts                           once
any order                                           79 to 109     119
==================================================  ============  ============

MACs whose frames do not start on a common grid report at places that drift
from burst to burst, so the 94-cycle grant interval is a figure of the
in-phase workload and not a bound for every traffic pattern.

The memory work of the burst is given in the table below, for the worst
case in which the four reports of one partition come in four consecutive
cycles.

==============  ============================================  ====================
Memory          Accesses in the burst                         Last write-back
==============  ============================================  ====================
stream bank     2 debits x 2                                  cycle 19
class table     4 dones x 2 + 4 frame grants x 3 = 20         by cycle 36
counter memory  16 updates x 4 = 64, plus 2 ring cycles       by cycle 67
==============  ============================================  ====================

The class-table figure counts one access per cycle from cycle 4, two ring
cycles, six cycles of pipeline after the last read and the 3 cycles by which
the partition's grant register delays the fourth grant. All of this ends
before the next report of any port, which comes at least 94.1 cycles after
that port's last report. That is the wire time of a 64-octet frame with its
preamble and gap, 672 ns.

3.5 Memory occupancy
--------------------

Each single-port memory serves functional events, ring accesses and the
sweep. The order of priority is write-backs in their fixed cycle, then
functional reads, then the ring, then the sweep, the class refresh and the
gate search. One cycle in every 16 is reserved for the ring, and a ring
access that misses it goes ahead of functional reads until it is served. A
functional read whose write-back would fall in the reserved cycle waits one
cycle, so a write-back of section 3.3 can come one cycle later. The outcome
when two accesses meet on one word is given in the manual, section 7.2.

Release 1.1's credit unit kept a grant, which reads twice, from issuing one
cycle too early (ring phase 8 in place of 9). A grant issued in phase 9
while a ring access waited then wrote back in the reserved cycle and
delayed that access. Release 1.2 holds such a grant one cycle.

The table below gives the worst occupancy of each memory per 94 cycles, with
every port sending minimum frames, every head candidate of a different
stream, the refresh visiting all 32 classes and every gate list at its
shortest interval of 1,024 ns (143.4 cycles). The refresh is owed one
visit every 6 cycles, and each visit reads word 0 and word 1 of its class
and writes word 0 back, three accesses.

==============  =======================================  ==========  ========  ========
Memory          Event                                    Per 94      Accesses  Accesses
                                                         cycles      each      total
==============  =======================================  ==========  ========  ========
stream bank     debit, 2 ports                           2           2         4.0
                arrival, 2 ports                         2           1         2.0
                head refresh, 16 heads each 64 cycles    23.5        1         23.5
                full sweep, 256 words each 4,096 cycles  5.9         2         11.8
                ring, 1 cycle in 16                      5.9         1         5.9
                total                                    .           .         47.1
class table     frame grant, 4 ports                     4           3         12.0
                done, 4 ports                            4           2         8.0
                refresh, one visit each 6 cycles         15.7        3         47.0
                ring                                     5.9         1         5.9
                total                                    .           .         72.9
gate list       entry change, 4 ports                    2.6         8         21.0
                ring                                     5.9         1         5.9
                total without a search                   .           .         26.9
                search, in the cycles left               .           1         up to 67.1
counter memory  done update, 16 ports                    16          4         64.0
                ring                                     5.9         1         5.9
                total                                    .           .         69.9
==============  =======================================  ==========  ========  ========

A stream bank is busy 50% of the time, the class table 78%, the gate list
29% without a search and the counter memory 74%. With 12 candidates a bank
refreshes 24 heads and is busy 58.9 of 94 cycles (63%). Release 1.1 counted
two accesses for each refresh and gave the class table 53%, but its refresh
also read word 1. A grant, a done or a ring access that takes the cycle of
a refresh's second read has the class read again, so with every event
aimed at such a cycle the class table is busy at most 86.8 of 94 cycles
(92%). The burst check at arrival and at the head refresh uses
the word that these events already read, so the stream banks take no new
access. A queue manager that sends every discarded frame again at once
gives a bank at most 47 arrivals in 94 cycles, because the partition's
grant register
passes at most one grant every two cycles. Discards debit nothing, so the
bank is then busy with 47 arrivals, the head refresh, the sweep and the
ring, 88.2 of 94 cycles.

The refresh keeps a count of visits owed, which gains one every 6 cycles
and saturates at 15, and visits the classes 0 to 31 in ``{port, class}``
order, whatever their credit or activity. Its rules are the following:

- A visit starts only in a cycle that nothing else wants, while no result
  is held, at most two other visits are in flight, no grant or done writes
  back in the next cycle, and, while a ring access waits, not in ring phase
  14.
- It reads word 0 in cycle t and word 1 in t+1. A grant, a done or a ring
  access that takes cycle t+1 has the class read again from t later.
- It forms the elapsed time in t+2, multiplies in t+3 with the rest added
  to the low product, adds in t+4 and accrues, clips or clears in t+5 into one
  of three hold registers. The result is written in the first free cycle
  from t+6.
- A class whose grant or done write is in flight is skipped, because that
  write is its update. A result is dropped when a grant, a done or a ring
  write of its class issues first, and the class waits for its next round.

Grants, dones and ring accesses therefore never wait for a refresh. A
simulation of the credit unit with the refresh turned off gave the same
issue and write-back cycles for every grant, done and ring access as with
it on. Visits 32 apart are owed 192 cycles apart, and the lag of a visit
behind its token is derived at about 47 cycles under the worst mix of
accesses, so every class is visited at least once in 256 cycles. Unit
simulations of random, burst and adversarial traffic over 220,000 cycles
measured worst gaps of 210 to 229 cycles between two visits of one class.

The refresh of releases 1.2's area changes once wrote a visit back only in
its own cycle and dropped it, with every visit behind it, when that cycle
was taken. A unit simulation of that scheme gave gaps of up to 286 cycles,
so it was withdrawn, and the hold registers above stay (section 14.4).

A gate search reads only in cycles that no other access of the gate list
wants, so it can fill the memory while it runs and never delays an entry
change or a ring access. It runs only after an enable or a list start
whose entry 0 has ended or lies far ahead, or after a step of the time of
day, and reads at most 2 x ``OPER_LENGTH`` words for each port that it
serves. Its duration is derived in section 3.9.

The full sweep writes back every stream word within 4,096 cycles (29.2 us),
and the refresh every class word 0 within 256 cycles (1.83 us). The elapsed time of an update saturates
at 8,192 units of 8 ns (65,536 ns), 2.2 times the sweep period, so between
steps of the time of day it is never reached (section 3.8).

3.6 Ring access latency
-----------------------

The manual (section 7.1) carries out an accepted ring access within 8
clk_ring cycles (320 ns) of the packet's last word. The worst case is a read
of a class word that has writes in flight. Its budget is derived again in
the table below from the measured cycles of section 3.3.

=====================================================  ======  ========
Step                                                   Cycles  ns
=====================================================  ======  ========
request crosses to clk_core and is started             3       21.4
register block, to the memory unit and back            2       14.3
writes in flight to the word, a grant's credit update  12      85.7
behind a done of its class
wait for the reserved ring cycle                       15      107.1
read and registered read data                          2       14.3
core side, from the request to the answer              34      242.9
answer crosses back, two clk_ring periods              .       80.0
total                                                  .       322.9
=====================================================  ======  ========

The row of writes in flight is the case of a ring read that reaches the
class table in cycle 7, the cycle in which a grant behind a done of the
same class arrives there. The grant is then older than the ring access, so
the access waits for the done's write in cycle 10 and for the grant's write
in cycle 18, when the reserved cycle delayed one of the grant's reads, and
reads in cycle 19. A ring access that arrives earlier, between the done's
read and the grant, goes ahead of the grant, because an event that reaches
a word after a ring access waits behind it (manual, section 7.2). It then
waits only for the done's write and reads from cycle 11 on, and the grant's
write-back moves one cycle later. Release 1.1's table counted 11 cycles in this
row from its own cycle table, which was one cycle off (section 3.3), so the
case was there already.

By this table the access takes 322.9 ns, 2.9 ns over the 320 ns of the
manual. The sum is pessimistic. A ring access that misses its reserved
cycle goes ahead of every new read in each later cycle until it is served,
so the two waits overlap. By the RTL's issue rules the access of the case
above reads by cycle 23 in any ring phase, which gives 23 cycles on the
core side and 244.3 ns. No derivation yet covers the overlap in every
memory and under every mix of accesses, for example a ring access behind
the class-table work of the in-phase burst of section 3.4, and no run
measures the ring latency. The testbench's ring host repeats a fetch that returns status 0
and does not time the access. The budget is therefore an open item
(section 14.5). An access that does take longer than 320 ns is seen by the
ring master as a fetch with status 0, which it repeats (manual, section
7.1), so no data is lost or wrong.

The refresh adds nothing to the table. A ring access waits only for the
writes of grants and dones, a refresh yields every cycle that the ring
wants, and a ring write drops a refresh of its word (manual, section 7.2).
The burst check and the gate search take cycles below the ring in priority.
The stamp replaces ``time_ns[18:3]`` as an operand and moves no memory
access.

A memory unit must answer within 28 cycles of its request for the 315.6 ns
that release 1.1 planned, and the node's core side within 30 cycles. An
access to a register answers within 3 cycles. The budget counts two periods
for each synchronizer. A synchronizer that resolves late adds one more
period, and the fetch of such a read then finds its data not yet valid and
reports status 0 (manual, section 7.1).

3.7 Time of day
---------------

``tod_ns`` is registered on clk_ptp, sampled into a holding register every
fourth clk_ptp cycle and carried into clk_core by the handshake of section
2.1. The time bus then takes two register stages to every partition: one
register for all four near the middle of the north band, and the
partition's input register. All four partitions see the same ``time_ns`` in
the same cycle. The worst lag of ``time_ns`` in a partition behind
``tod_ns`` is derived in the table below.

===================================================  ======
Step                                                 ns
===================================================  ======
clk_ptp input register                               8.0
holding register, loaded every fourth clk_ptp cycle  32.0
handshake into clk_core, three periods               21.4
time bus, two register stages                        14.3
worst lag                                            75.7
===================================================  ======

The manual (section 9) allows 100 ns, which leaves 24 ns. Just after a new
time arrives the lag is 36.6 ns (8.0 + 14.3 + 14.3), so it varies by
39.1 ns as ``time_ns`` moves in steps.

The window check (manual, section 5.3) adds the 100 ns to both of its
terms, and 32 ns more to the busy term for the small busy-until moves of
section 3.8. The time term needs it because the judgement is made on
``time_ns``. The busy term needs it because a busy-until time set at a
done, or at a grant to an idle wire, is counted from ``time_ns``, while
the MAC starts the held frame, or the granted one, on the time of day.

The PTP reset is asserted asynchronously, while the holding register has no
reset and its load enable is the capture. The synchronized reset therefore
reaches the capture through two more flops on clk_ptp (``shp_sync2``),
whose output is the capture's run level. The run level clears the phase and
the handshake bit on the clock and qualifies the capture, so the load
enable and the handshake bit change only at clk_ptp edges and an assertion
never leaves the held time partly loaded. A capture in the first two or
three cycles after the assertion, before the run level falls, is a normal
one and can still reach ``time_ns``. After that the holding register keeps
its value. A handshake bit of 1 returns to 0, which the core side takes as
a new time, and it loads the same value again.

After release the phase starts at 0, so the first capture comes four
cycles after the run level rises. However short the reset, the held time
then stays unchanged for four clk_ptp cycles after the handshake bit's
return to 0, as after every other change of it. The time from release to
the first new time at the partitions is derived in section 2.5.

3.8 Stamp time
--------------

``shp_stamp_time`` keeps the partition's stamp time and finds the steps of
the time of day (manual, section 9). It registers the partition's input
register of ``time_ns`` (``time_now``) into ``time_last`` and registers
the kind of the change from all 64 bits as three flags: forward by 1 to
1,024 ns, back by 1 to 1,024 ns, and forward by 1 to 65,536 ns. Each flag
tests the upper bits of the difference for 0 without a carry chain. The low
32 bits of the difference are kept in ``delta``. The stamp time and the
busy-until times move as given in the table below.

==============================  =================  ===============  =================  =========
Difference                      Stamp time         ``time_step``    Busy-until move    Hold-off
==============================  =================  ===============  =================  =========
0                               stays              no               none               counts
above 0, at most 32 ns          plus difference    no               none               counts
above 32 ns, at most 1,024 ns   plus difference    no               difference - 32    counts
below 0, at most 1,024 ns back  stays              no               none               counts
above 1,024 ns                  plus min(diff,     yes              difference         restarts
                                65,536 ns)
more than 1,024 ns back         plus 65,536 ns     yes              difference,        restarts
                                                                    modulo 2^32
==============================  =================  ===============  =================  =========

A normal update moves the busy-until times by what it adds to the nominal
32 ns between two updates (section 2.1), because a frame on the wire
runs in real time and so ends that much later in the new time of day.

A step moves the stamp time only when the hold-off counter, loaded with
8,191 at every step and counted down in each cycle, has reached 0, so that a
step less than 8,192 cycles after another, moving or not, leaves it where it
is. The first time update after a core reset loads ``time_ns[18:0]`` in place
of these rules and pulses ``time_step`` when its difference from the
cleared ``time_now`` is a step (manual, section 8). The move is registered
in ``move_ns``, with its pulse ``busy_move``, from ``delta`` and the flags
of the same update. ``busy_move`` comes with every ``time_step`` and with
every normal update above 32 ns, and only the busy-until times and the
window check see it. The next update after a core reset can reach
``time_now`` one cycle after the first and reload ``delta``, which does not
change ``move_ns``. The cycles from a new ``time_ns`` at the partition's
input register are given in the table below.

=====  ==============================================================
Cycle  Registers loaded
=====  ==============================================================
0      ``time_now``, new value
1      ``time_last``, the three flags and ``delta``
2      stamp time, ``time_step``, ``busy_move``, ``move_ns`` and the
       hold-off counter, from the flags
3      bucket and credit units see the new ``stamp``. At
       ``busy_move``, ``busy_until`` of each port is moved by
       ``move_ns``. At ``time_step``, every gate of each enabled port
       with a running or searching list is closed, and its search is
       queued
=====  ==============================================================

The stamp lags ``time_ns`` by two cycles. No time is lost by that, because
every ``last_update`` takes the same stamp from which its elapsed time was
measured. The bucket and credit units form the elapsed time in stage 2 and
write the stamp back from stage 5, so they take ``stamp_late``, the stamp
of three cycles earlier, which the stamp unit gives for all three. It is the
stamp before its last move while that move is less than 3 cycles old, and
the stamp itself after that. The stamp moves at most once for each new
``time_ns``, which comes at least 4 cycles after the one before (section
2.1), so the value is exact in operation. The only two moves closer than
that are the load of ``time_now`` in the first cycle after a core reset and
the update that can follow it a cycle later. ``stamp_late`` can then be
wrong for up to 4 cycles. These cycles lie at the start of the 256-cycle
memory clear, in which neither bucket unit nor the credit unit issues an
access, so no word is written back with that value.

A window judgement made in cycles 0 to 2, before the move, compares the new
time with busy-until times of the old time, and at a step also with the
close times of the old list. The selection handles those cycles as
follows:

- A done in cycles 0 to 2 sets ``busy_until`` from the new time, and the
  move leaves it as it is.
- A frame grant in flight at ``busy_move`` takes its start from the moved
  ``busy_until`` and its lead time, chosen again.
- A busy-until time flagged as passed in those cycles is judged again, and
  none is flagged in the cycle of ``busy_move``.
- A ``busy_move`` whose ``move_ns`` is 4 ns or more drops the judgement
  of the window check for the present case (``slot_fits``), as at a done,
  and it is made again from the moved ``busy_until``. The judgement
  prepared for a done (``slot_fits_done``) is kept only when it also holds
  with 992 ns to spare, the largest move of a normal update (1,024 ns less
  the nominal 32 ns). That spare comes from the rest of the judgement's own
  comparison (``refresh_spare``, held in ``slot_spare``): 992 is 31 x 32,
  so a rest below 1,024 ns holds it when its bits 9:5 are all set. The spare
  is used up at the move, so a second move drops the judgement. It covers
  the move, because the judgement prepared for a done has no busy term of
  its own (the busy-until time set at the done counts from ``time_ns`` at
  the done and moves with it), and its time term has moved by at most
  ``move_ns`` beyond its margin. A
  smaller move keeps every judgement. A judgement lives at most
  2 * ``CANDIDATES`` + 7 cycles, so it sees at most eight such smaller
  moves, and the busy term keeps 32 ns more than the lag for them
  (``need_busy`` is ``frame_time + 160 + 100 + 32``). A servo's rate
  corrections, which move the time of day by a few ns at an update, then
  drop no judgement.
- At a step, selections under way are dropped and made again, so a port
  can be granted again 4 cycles after the pulse. A transmit-done that meets
  a step can therefore see its grant up to 4 cycles after the 19-cycle loop
  of section 3.3.
- A move without a step leaves the selections under way, so a grant
  committed in the cycle of ``busy_move`` or up to 3 cycles after it can
  rest on a judgement of the old busy-until time. On a port with
  ``GATE_ENABLE`` 1, a transmit-done that meets a move of 4 ns or more
  keeps the 19-cycle loop of section 3.3 for a frame that fits with
  992 ns more than the margin prepared for a done (manual, section 5.3).
  For a frame with less spare, that judgement is dropped, and the grant
  waits for
  the slot to be judged again, up to ``CANDIDATES`` + 2 cycles after the
  19-cycle loop, as for a frame that fits at a done with less spare than
  the margin prepared for it (manual, section 5.3).

From cycle 3 the hold of section 3.9 masks the gates of every port with a
search, so no selection made after the pulse uses the old list's close
times.

Between two steps that move it, the stamp time advances only with the
time of day, so between two updates of one word the stamp moves by at most
the real time since the last update plus one move of 8,192 units. Every
stream word is written back within 4,096 cycles and every class word 0 far
sooner (section 3.5), so that is at most 8,192 + 3,657 units, far below
the 65,536 at which the difference would wrap, and an update across a step
takes at most the bound of 8,192 units. A forward step below 65,536 ns moves the stamp by
itself, so the update across it accrues as the time of day moved, as
release 1.1 did. A correction back leaves the stamp where it is, which
counts the real time across it and starts no search.

3.9 Gate search
---------------

``shp_gate_search`` finds the entry in force of a port's list by the rule
of the manual, section 6, for one port at a time, the ports served round
robin. Each port of ``shp_gate_engine`` keeps ``anchor_end``, the 64-bit end
of entry 0 of its running list's first pass (``first_end`` of the manual),
copied at the list's start. The engine requests a search for a port at an
enable or a list start whose entry 0 end has passed or lies 2^30 ns or more
ahead, and at every ``time_step`` pulse for each enabled port with a
running or searching list. The search reads the gate list through the
engine's memory port in cycles that no functional read or ring access
wants. The search's one 64-bit register holds ``T``, then ``T - E``, and
finally the result. One 32-bit adder forms ``T - E`` a half at a time,
rebuilds ``T[31:0]`` when the walk finds its entry, and adds the entry's
remaining time to it. The port's half, length and anchor are read from the
engine while the search runs, because a list start or swap withdraws the
port's request and ends its search first. The states are given in the table
below, with ``T`` the start time, ``E`` the anchor and ``L`` the list length.

==========  ==================================================================
State       Work
==========  ==================================================================
IDLE        pick the next requesting port, round robin, not in a cycle of a
            ``time_step`` pulse
LOAD        ``T`` from ``time_ns``
SPLIT_LOW   ``T[31:0] - E[31:0]``, its carry kept, and the register turned
            round by 32 bits
SPLIT_HIGH  ``T[63:32] - E[63:32]`` with that carry, its sign kept, and the
            register turned round again to hold ``T - E``
CHOOSE      ``T >= E``: to SUM. ``T < E`` and ``E - T`` at most 2^30: to
            FIRST. Otherwise back to IDLE, and the port is retried later
FIRST       read entry 0, load entry 0 with the end ``E[31:0]``
SUM         read the L intervals, each at least 1,024 ns, into the cycle time
            ``C``
DIVIDE      restoring remainder ``r`` of ``T - E`` by ``C``, one bit a cycle,
            leading zero bytes skipped 8 bits a cycle. The dividend is
            rotated, so it stands whole again after the last bit
WALK        read entries 1 to L - 1 and then entry 0, subtracting each
            interval from ``r`` until it is below ``I(k)``, so entry k ends
            ``I(k) - r`` after ``T``. At the find, ``T[31:0]`` is rebuilt as
            ``(T - E)[31:0] + E[31:0]``. Past entry 0 without a find, back to
            IDLE, and the port is searched again
FINISH      end ``T[31:0] + I(k) - r``, loaded as the port's current entry
==========  ==================================================================

The walk starts at the entry after the first pass's entry 0, so the
remainder of ``T - E`` itself places it. This gives the entry and end of
the manual's rule, ``r = (T - first_end + I(0)) mod CT`` walked from entry
0, whenever the intervals of WALK are those of SUM.

Without contention a search takes ``75 + L + p - 7s`` cycles from the event
that requests it, where ``p`` is the walk position of the entry found (k for
entry k from 1 up, L for entry 0) and ``s`` the number of bytes that the
division skips, at most 7 and at least the leading zero bytes of ``T - E``.
The worst is 139 cycles (L = 32, entry 0, s = 0), 1 cycle fewer than the
140 of the search before the area changes. The FIRST case takes 9 cycles.
Both figures are derived from the RTL, with the list's read data returned
2 cycles after the read issues. A simulation of the search unit before
the split difference, with a list memory that answers every read in those
2 cycles, gave 138, 103 and 58 cycles in three cases with L = 32 and 8 for
the FIRST case. A simulation of the present engine beside that one, with
one idle cycle added after its SPLIT, matched every output in every cycle,
so each of those counts is now one higher. Neither simulation is kept in
the project.

The time for all four ports of a partition to be in phase is derived in
the table below. After the last event that started a search, the search
under way finishes and the round robin serves each other port once, which
is four searches, and a step ends the search under way and starts four.
Each search makes at most 2 x L = 64 reads, and each read can wait for
another access of the gate list. In a span of ``D`` cycles the entry
changes of the four ports, 8 reads each every 143.4 cycles at the shortest
interval, and the ring, one access in 16 cycles, take at most
``0.2857 D + 33`` cycles (section 3.5).

==============================================  ==========
Step                                            Cycles
==============================================  ==========
four searches without contention, 4 x 139       556
other accesses at the start, 4 ports x 8 and 1  33
ring
other accesses during ``D``                     0.2857 D
``D = (556 + 33) / (1 - 0.2857)``               825
==============================================  ==========

The four ports are in phase within 825 cycles of the last event that
started a search (derived), not counting the retries of a port whose entry
0 lies more than 2^30 ns ahead and a search run again after a ring write
to its list. The manual states 2,048 cycles (14.6 us), counted for a step
from the pulse, 2 cycles after the new ``time_ns`` (section 3.8). A
simulation of the search before the area changes, with four ports of 32
entries of 1,024 ns, measured at most 509 cycles. It has not been repeated
on the present search.

The engine's hold masks ``gate_open``, ``mac_gate`` and ``close_never`` of
the port to 0 from the event that starts its search until the first compare
finds the current entry's end after ``time_ns``. Entries that end while the
search runs are walked behind the mask. A port whose entry 0 ends 2^30 ns
or more ahead, which only a step back can give, is sent back to IDLE and
keeps its hold until a later search finds ``E - T`` below 2^30 ns. The
FIRST case shows the gates that entry 0 holds in memory at the
search, which differ from the first pass's gates only after a rewrite of
entry 0.

A write of ``PORT_CTRL`` that clears ``GATE_ENABLE`` or writes 1 to
``CONFIG_CHANGE`` withdraws the port's request and ends its search, and a
list start withdraws it too, so the anchor never changes under a running
search. A ``time_step`` pulse sends the unit back to IDLE and every
requesting port is searched again. The outcome of a write that reaches the
port in the cycle of FINISH is free (manual, section 6). The intervals read
in WALK may differ from those of SUM after a ring write. The entry found
then ends after ``T`` by at most its own interval, and a walk that passes
entry 0 without a find runs the search again, so no end is ever loaded
behind ``T``.

After a search every entry end lies less than ``C`` plus the search time
ahead of ``time_ns``, below 2^30 ns, so the engine's 32-bit end compares
stay valid. The one exception is entry 0 of a first pass, whose end is
loaded only once it lies less than 2^30 ns ahead, so every close time found
from it is valid too. A step that leaves ``E`` further ahead keeps the
port's gates closed until ``time_ns`` comes within 2^30 ns of ``E`` (manual,
section 9).

3.10 Discards
-------------

The arrival checks a descriptor against ``MAX_LENGTH`` and tag 7 first and
against ``16 x burst`` of its stream word second (manual, section 3.1). Its
cycles in the RTL, from the descriptor on the partition's pins in cycle
``d``, are given in the table below.

=========  ================================================================
Cycle      Step
=========  ================================================================
d          descriptor on ``desc_data`` with ``desc_valid``
d + 4      read of the stream word
d + 11     slot marked as a discard at the end of the cycle, and
           ``DROP_LENGTH`` or ``DROP_BURST`` counted
d + 16     discard grant on ``grant_valid`` at the earliest, when the slot
           is the oldest of its stream and the port's turn comes
=========  ================================================================

A waiting candidate is checked at every read of its stream word that is
broadcast to the port: the head refresh, the full sweep, an arrival and a
frame grant of the stream. The check takes the candidate that is the oldest
of the stream at the broadcast, with its own length, and marks it 8 cycles
after the read. The head refresh reads every head's word at least once in
64 cycles, so a lowered burst marks its head within 72 cycles of the ring
write. A slot whose frame grant is taken in the cycle of the mark, or
earlier, keeps that grant and is not counted. A slot marked before that
leaves as a discard grant, even if the selection tree had already chosen
it. An arrival and a waiting candidate of one port can be marked in the
same cycle, so ``DROP_BURST`` can rise by 2 at once (section 12.6).

4. Memories
===========

The design contains 17 single-port SRAM macros of the kit, listed in the
table below. Sizes are those of the kit's LEF.

==============  ===============================  ========  ================  =========  =====
Memory          Macro                            Words     Size (um)         Area       Count
                                                 x bits                      (um2)
==============  ===============================  ========  ================  =========  =====
stream bank     RM_IHPSG13_1P_256x64_c2_bm_bist  256 x 64  784.48 x 118.78   93,181     8
gate list       RM_IHPSG13_1P_256x32_c2_bm_bist  256 x 32  416.64 x 118.78   49,488     4
class table     RM_IHPSG13_1P_64x64_c2_bm_bist   64 x 64   784.48 x 64.36    50,489     4
counter memory  RM_IHPSG13_1P_256x48_c2_bm_bist  256 x 48  596.48 x 118.78   70,850     1
total, all      .                                .         .                 1,216,205  17
==============  ===============================  ========  ================  =========  =====

A partition holds two stream banks, one gate list and one class table,
286,339 um2 of macros. The top holds the counter memory. The contents and
addresses of each word are given in the table below. The fields are defined
in the manual, sections 5.1, 5.2, 6 and 7.4.

==============  ===========================================  ====================================
Memory          Contents                                     Address
==============  ===========================================  ====================================
stream bank 0   one word per stream of local ports 0 and 1   {port[0], stream[6:0]}
stream bank 1   one word per stream of local ports 2 and 3   {port[0], stream[6:0]}
gate list       gate states and interval of each entry       {port[1:0], half, entry[4:0]}
class table     credit state and configuration of a class    {port[1:0], class[2:0], word}
counter memory  48-bit frame and octet counters              {port[3:0], class[2:0], kind}
==============  ===========================================  ====================================

Each macro sits behind a wrapper (``shp_sram_256x64``, ``shp_sram_256x32``,
``shp_sram_64x64``, ``shp_sram_256x48``) with ``A_DLY`` tied to 1 and the
BIST inputs tied inactive. ``A_BM`` is tied to all ones, except in the
stream banks, whose bucket unit clears the mask of the rate field (bits
28:13) for a write-back. A write-back therefore stores only the level,
``last_update``, burst and class, and the rate is not carried through the
pipeline. This keeps every stored word exact, because a ring write to a
stream word waits for every write-back of that word in flight and no
write-back starts from a word read before a ring write (manual, section
7.2). The clear after reset and every ring write use the full mask.

The read data of every SRAM is registered at once, in a flip-flop placed
beside the macro's pins, because the read path sets the cycle. Its margin
is derived in the table below from the kit's slow-corner clock-to-output
at a clock slew of 0.19 ns and a load of 10 fF, with the 8% grade and the
5% late derate, against the 6.94 ns left of the period after setup
uncertainty.

========  ========  ======  =========  ===========
Macro     Kit (ns)  Graded  With OCV   Left (ns)
========  ========  ======  =========  ===========
256x64    5.24      5.66    5.94       1.00
256x32    5.22      5.63    5.91       1.03
64x64     5.24      5.66    5.94       1.00
256x48    5.35      5.78    6.06       0.88
========  ========  ======  =========  ===========

About 0.9 ns remains for the wire and the setup of the capturing flip-flop,
and nothing else may lie on that path.

5. Floorplan
============

5.1 Partition
-------------

The partition's outline follows from its cell area and its macros. Stream
bank 0 stands on the west edge and stream bank 1 on the east edge, both
turned so that their pins face the core. The gate list stands on the north
edge beside bank 0, and the class table in the middle of the south edge, each
upright with its pins facing the core. The logic of ports 0 and 1 is placed
in the west half, next to bank 0, and that of ports 2 and 3 in the east half.
Every macro has a halo of 15 um, which stops at the core edge because every
macro lies against it.

Utilization is the standard-cell area of the scan-inserted netlist over the
core area left by the macros and their halos, and its target is 52%, the
figure of the requirements (item 8, Floorplan). The core height H is
solved so that the top strip of section 5.2 comes out at 5:1, and the core
width W follows from the area. With N the cell area at the
target plus
the macros and their halos, q the height and r the width that the top adds
around the partitions, and the aspect of 5:

- W H = N
- 5 (H + q) = 4 N / H + r, so 5 H^2 + (5 q - r) H - 4 N = 0
- H is snapped up to whole rows of 3.78 um, and never falls below the turned
  bank's length with its halos (816.48 um, 216 rows)

Where the root lies below the banks' height, the core keeps that height and
the top's end zones grow to hold the aspect. Where snapping leaves the
partition row longer than the strip allows, the core grows by a row and the
width is found again. The north band in q is the one the top builds: the
counter memory, its halos and a channel of 110 um below it (section 5.2).
The table below gives the outline of the layout built from the 43,478-cell
netlist of release 1.0 with ``CANDIDATES`` at 4 (floorplan stage of run
so_part10); section 14.4 gives release 1.2's.

====================================  ======================
Quantity                              Value
====================================  ======================
scan cell area                        924,625 um2
rows needed at 52%                    1,778,126 um2
macros and halos                      342,311 um2
N                                     2,120,437 um2
q, margins and bands                  328.86 um
r, margins, channels and end zones    306.20 um
root H                                1,175.49 um
core height H, after snapping         1,179.36 um
core width W                          1,800.00 um
die                                   1,808.64 x 1,194.48 um
die area                              2,160,376 um2
utilization at floorplan              51.99%
====================================  ======================

The die stays below the goal of 2,180,000 um2. The room between the banks'
halos must exceed the class table with its halos (814.5 um), which the
solved width gives with ample room.

5.2 Top strip
-------------

The die is a 5:1 strip between the queue manager on the north edge and the
MAC strip on the south edge. The partitions stand in a row from west to
east, with plain channels of 25 um between them, the most that the
requirements allow. The top's
own logic lies in bands and ends around the row, as the table below shows.

===========  ===============================================================
Region       Contents
===========  ===============================================================
north band   queue-manager registers, descriptor steering, grant arbiter,
             per-partition registers of the descriptor and grant buses,
             the register of the time bus, the counter unit and the
             counter memory
south band   mac_gate output registers below each partition, the mac_done
             input register at the middle and the per-partition done
             registers
west end     time-of-day capture, reset synchronizers, the top's ring node
east end     ring output register
===========  ===============================================================

The strip's size is derived in the table below from the partition outline
of section 5.1. The counter memory with its halos and the channel below it
set the north band, eleven rows set the south band, and the top repeats the
partition's margins of 4.32 um and 7.56 um. About 915 nets pass under the
counter memory (its 270 pins on its south edge, the nets between the two
halves of the strip and the counter unit). With only the halos' gap there,
global route overflowed by 23,904 tracks around the memory (run
top_route_1), and the channel of 110 um left no overflow (run top_route_4).

========================================================  ============
Quantity                                                  Value (um)
========================================================  ============
partition row, 4 x 1,808.64 + 3 x 21                      7,297.56
north band, 118.78 + 2 x 15 + 110 in whole rows           260.82
south band, 10 rows                                       37.80
height, 1,194.48 + 260.82 + 37.80 + 2 x 7.56              1,508.22
width, 5 x height on the 0.48 um site grid                7,541.28
each end, (7,541.28 - 7,297.56 - 2 x 4.32) / 2            117.54
die area                                                  11,373,976 um2
========================================================  ============

The die stays below the goal of 11,500,000 um2.

The table gives the strip of release 1.0, with channels of 21 um and a
south band of 10 rows. Release 1.2's smaller partition (1,817.28 x
1,198.26 um) narrows the strip, and with those settings the middle
channel's south mouth overflowed by 17 tracks at global route, where the
``mac_done`` report bus climbs to the counter unit beside the trees of the
south band. Channels of 25 um left 6 tracks, and the route repair then
left 21 short markers beside the stacked band registers and clock pads of
the south band. With 25 um channels and 11 rows the top routes with no
overflow and both levels with no marker, and the strip is 7,579.20 x 1,515.78 um
(11,488,430 um2), within its goal (run layout_r12_2).

A bus that crosses more than about 2.5 mm was planned to get a register
stage in the top. The queue-manager pins sit at x = 3,899 um and the
``mac_done`` pins at x = 3,737 um, near the middle of the 7,541 um strip,
and ``tod_ns`` enters at the west edge. The table below gives the distance
along each bus from its top pins to each partition's pins, and its longest
register-to-register hop, measured on the routed top of release 1.0 as the
Manhattan distance between the centres of each register group and pin group
(run top_buses_1).

==============================  =========  =========  =========  =========
Bus, in um                      u_part0    u_part1    u_part2    u_part3
==============================  =========  =========  =========  =========
descriptors, pins to partition  3,144      1,314      1,201      3,031
descriptors, longest hop        1,756      980        875        1,613
grants, partition to pins       3,586      1,782      1,168      2,997
grants, longest hop             2,816      1,297      565        1,781
transmit done, pins to          3,416      1,594      823        2,667
partition
transmit done, longest hop      3,130      1,304      540        2,377
time, pins to partition         7,623      5,794      4,953      6,782
time, longest hop               3,290      2,486      2,486      2,486
==============================  =========  =========  =========  =========

The descriptor bus has a register for each partition beside the steering
logic and one more for partitions 0 and 3, so no hop exceeds 1.76 mm. The
grant bus of partitions 0 and 3 has a landing register, which the placer
put near the middle of the strip, the done bus has one register for each
partition next to its pins, and the time bus has one register for all four
partitions (section 3.7), which the placer put 0.6 mm from the pins of
partition 2. Their longest hops are 2.8 mm (grants), 3.1 mm (done) and
3.3 mm (time), above the planned 2.5 mm, and they meet the core clock at
the slow corner within the top's setup slack of +0.142 ns (run so_top6).
Every partition still sees the same ``time_ns`` in the same cycle.

5.3 Pins
--------

The top's 317 signal pins are placed by edge as the table below gives.

==============================  ========================================  =====
Edge                            Ports                                     Pins
==============================  ========================================  =====
north, middle                   qm_desc_*, qm_grant_*                     46
south, middle                   mac_done_valid, mac_done_port,            19
                                mac_done_len
south, below partition k        mac_gate[32k+31:32k]                      128
west                            clk_core, clk_ptp, clk_ring, rst_core_n,  99
                                rst_ptp_n, rst_ring_n, tod_ns,
                                ring_in_valid, ring_in_data, scan_en,
                                scan_mode, scan_in, scan_out[8]
east                            ring_out_valid, ring_out_data,            25
                                scan_out[7:0]
==============================  ========================================  =====

The partition's 214 signal pins are placed by edge as the table below gives.

=======================  ==================================================  =====
Edge                     Ports                                               Pins
=======================  ==================================================  =====
north, middle            clk_core                                            1
north, east of the       clk_ring, rst_core_n, rst_ring_n, time_ns,          112
gate list                desc_*, grant_*
north, west end          ring_in_valid, ring_in_data                         17
north, east end          ring_out_valid, ring_out_data                       17
south, west of the       done_valid, done_port, done_len, gate_state[15:0],  43
class table              scan_en, scan_mode, scan_in
south, east of the       gate_state[31:16], scan_out                         24
class table
=======================  ==================================================  =====

As built by the flow, the partition has 147 signal pins on its north edge,
67 on its south edge and none on its west and east edges. The top has 46 on
its north edge, 147 on its south edge, 99 on its west edge and 25 on its
east edge.

5.4 Routing layers
------------------

The routing and supply layers of each level are given in the table below.

=========  ===================  =================  ===================
Level      Signals              Supply             Clock above leaves
=========  ===================  =================  ===================
partition  Metal1 to Metal5     Metal5, TopMetal1  Metal4, Metal5
top        Metal1 to TopMetal1  adds TopMetal2     Metal4, Metal5,
                                                   TopMetal1
=========  ===================  =================  ===================

SRAMs block Metal1 to Metal4, so signals cross a macro only on Metal5 and
above, where they meet the supply stripes and the clock
trunks.

6. Clock plan
=============

6.1 Core clock
--------------

``clk_core`` enters on the west edge and runs as a trunk along the north
band to the middle of the strip. From there a balanced tree reaches the four
partition clock pins at the middle of each partition's north edge and the
top's own registers. The trunk and its first branches are built by script,
with a buffer about every millimetre, and are not left to the tree builder.
Inside a partition the tree starts at its clock pin.

On the routed top of release 1.0 the trunk has 16x buffers at 0.85, 1.82,
2.80 and 3.76 mm from the west edge, and each branch has 16x buffers about
every 0.92 mm towards its partition, two 1x buffers for balance and an 8x
buffer at the partition's clock pin. The path from the ``clk_core`` pin to
each partition clock pin passes 10 cells and measures 6.72 to 6.77 mm
(run top_buses_1).

The flat targets are a core skew within 0.6 ns and an insertion delay within
5.1 ns at the slow corner. They are divided between the levels as the table
below shows.

===================  ================  ===================  =======  ======
Budget, slow corner  Partition         Top                  Flat     Margin
===================  ================  ===================  =======  ======
insertion delay      2.0 ns from its   2.8 ns to the        4.8 ns   0.3 ns
                     clock pin         partition pins
skew                 0.25 ns inside    0.25 ns between      0.5 ns   0.1 ns
                                       partition pins and
                                       top registers
===================  ================  ===================  =======  ======

The top's own registers are clocked with the partition's latency, taken from
each corner's timing view of the partition, so that they arrive with the
partitions' registers. Flat skew then stays within budget, and the core
clock buses between the levels need little hold repair.

Every clock net stays within 0.6 ns of slew. Every register and SRAM clock
pin is held to 0.2 ns at the slow corner. Sign-off allows 150 ps on clock
pins at the typical corner, and a clock slew at the slow corner reads about
1.5 times its typical value, so 0.2 ns leaves about 20 ps. The SRAMs'
``A_CLK`` allows 0.595 ns.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the wrapper
``shp_clock_gate``, with ``SCE`` on ``scan_en``. A buffer follows each clock
gate that drives more than four flip-flops, because the gate alone gives
about 0.19 ns at the typical corner into eight scan flip-flops, above the
150 ps that sign-off allows. The kit's
fanout limit of 8 binds the clock tree too, so a leaf buffer drives at most
8 sinks. The partition's tree is built of 4x, 8x and 16x buffers with 4x
leaf buffers. Chains of 2x buffers behind clock gates gained up to 0.26 ns
in routing and broke the skew budget, and 8x leaves on eight sinks cost
about a fifth of the clock power for nothing (run part_clock_power_1).
Inside a branch behind a clock gate, a 4x or 8x buffer whose output slew
exceeds 80 ps on the placement estimate becomes a 16x buffer once the tree
is built: such branches run up to 600 um along the partition's edge, and
their 4x heads gained up to 0.25 ns in routing (run part_skew_2). The 4x
buffers above the leaves that remain behind a gate become 8x, and the
root of ``clk_core`` is a 16x buffer (run layout_r12_6). The 8x rule
speeds every level of a branch, so a buffer that it changed is set back
to 4x where its sinks would then arrive before the earliest sink of the
tree as built. Routing adds 0.01 to 0.13 ns to the branches, unevenly, so
after the route repair each leaf buffer whose first sink comes more than
0.16 ns before the tree's last sink, on the stage's extracted routes, gets
a 1x pad in front of it, and the pads are routed (191 pads, run
layout_r12_7).

The top's groups (the partition pins, the taps of the top's own registers
in each band and the counter memory) are balanced by 0.11 ns pads, first
on the placement estimate and then on the extracted routes after detailed
routing and again after the route repair. On the routes each stage holds
one aim, the median group or later where a group cannot come earlier, and
adds pads before early groups and takes them out before late ones, in up
to four rounds (run layout_r12_5). A pad whose input hangs on a trunk has
an antenna diode beside it: a pad's 1x gate at the end of 0.9 mm of trunk
drew the router's antenna cure, after which the trunk lay on Metal3 (run
layout_r12_7).

The core clock has been measured on the routed layouts of the release 1.2
RTL with the defect mends, at the slow corner in functional mode, as the
table below gives (run own_checks_14, on the layouts of run layout_r12_7).
The project's own checks read their own extraction with the capacitance
scaled per corner, and count every register and SRAM clock pin. Clock slew
is read at every pin of the clock trees, at every corner.

==============================  ============  ============  ============  ==============
Figure                          Partition     Top           Flat          Target
==============================  ============  ============  ============  ==============
insertion delay                 1.877 ns      1.949 ns      3.711 ns      2.0, 2.8, 5.1 ns
skew                            0.207 ns      0.143 ns      0.344 ns      0.25, 0.25, 0.6 ns
worst clock slew                0.253 ns      0.204 ns      .             0.6 ns
hold buffers, share of cells    1.43%         3.82%         .             10%
==============================  ============  ============  ============  ==============

6.2 Ring and PTP clocks
-----------------------

``clk_ring`` gets a tree of its own, balanced over all five ring nodes. The
ring passes from node to node from west to east, one register per node, so a
tree that followed the data would create hold hazards at each hop. Its
partition pin lies on the north edge. ``clk_ptp`` reaches only the west end,
where the time-of-day capture lies, and its tree stays there.

6.3 Clock routing rule
----------------------

Clock nets above the leaf buffers use Metal4, Metal5 or TopMetal1 at twice
the minimum width and spacing, as the table below gives. Inside a partition
that means Metal4 and Metal5. The nets from the leaf buffers to the sinks
use the default rule.

=========  =============  ===============  =============  ===============
Layer      Minimum width  Minimum spacing  Clock width    Clock spacing
=========  =============  ===============  =============  ===============
Metal4     0.20 um        0.21 um          0.40 um        0.42 um
Metal5     0.20 um        0.21 um          0.40 um        0.42 um
TopMetal1  1.64 um        1.64 um          3.28 um        3.28 um
=========  =============  ===============  =============  ===============

The top's trunk runs east to west on Metal5 and turns on Metal4 or
TopMetal1. It shares Metal5 and TopMetal1 with the power grid, so its tracks
are kept clear of the stripes.

7. Power plan
=============

The grid of each level is given in the table below.

=========  ==========  ===========  =======  =======  ========================
Level      Layer       Direction    Width    Pitch    Role
=========  ==========  ===========  =======  =======  ========================
partition  Metal1      east-west    0.44 um  row      cell rails
partition  Metal5      east-west    2.2 um   37.8 um  stripes, power pins
partition  TopMetal1   north-south  4.0 um   32.8 um  straps, power pins
top        TopMetal2   east-west    8.0 um   60.0 um  straps along the strip
top        Metal1 to   as in the    .        .        own grid in the bands
           TopMetal1   partition                      and ends
=========  ==========  ===========  =======  =======  ========================

The rails run parallel to the Metal5 stripes, so they reach the grid by
stacked vias under the TopMetal1 straps. The gate list, the class table and
the counter memory stand upright, so their Metal4 supply pins run north to
south and Metal5 stripes of a macro grid cross them at 11.34 um. The two
stream banks are turned, so their Metal4 pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``, 2.81 um wide every 11.24 um) run parallel to Metal5. The
TopMetal1 straps cross each of their pin bands and join it by stacked vias.
A script checks that all three supply pins of every SRAM reach the grid.

The top's TopMetal2 straps run along the strip and drop to the partitions'
TopMetal1 straps, which are the partitions' power pins, and to the top's own
grid. The static drop of 3% per rail is divided between the levels, because
their drops add, as the table below shows. Sign-off measures it at the
typical corner, at 1.20 V.

=========  =====  =====  ==================================================
Level      Share  Drop   Fed at
=========  =====  =====  ==================================================
partition  2.0%   24 mV  its TopMetal1 straps, which are its power pins
top        1.0%   12 mV  both ends of every TopMetal2 strap, where a chip
                         grid along the strip would join it
sum        3.0%   36 mV  .
=========  =====  =====  ==================================================

The feed points are given to sign-off as single points, not as whole straps.
A TopMetal2 strap of the built strip is 7,541 um by 8 um, and at 0.0145 ohm
per square it has 13.7 ohm end to end. Fed at both ends with an even load
I, its middle drops by I R / 8. The block draws 178.5 mW in the sustained
workload (run so_top6), 148.8 mA per rail at 1.20 V, so each of the 25
straps of a rail carries about 5.95 mA and its middle would drop about
10.2 mV if it were fed at its ends alone, within the top's 12 mV. Sign-off
feeds each rail at 575 points on its straps, 23 on each, and measures
0.062% on VDD and 0.036% on VSS (run so_top6).

8. Scan plan
============

Every flip-flop becomes a scan flip-flop after the floorplan, and the chains
are stitched by location after the first global placement. A chain never
mixes clock domains, so no lock-up latches are needed, and no chain ends on
a synchronizer's first stage. The chains of each level are given in the
table below.

=========  ======  ========  ===================================================
Level      Chains  Clock     Content
=========  ======  ========  ===================================================
partition  0 to 6  clk_core  core-domain flip-flops, balanced by length
partition  7       clk_ring  ring-domain flip-flops of the ring node
top        0 to 6  clk_core  top segment, then chain k of u_part0 to u_part3
top        7       clk_ring  top segment, then chain 7 of u_part0 to u_part3
top        8       clk_ptp   time-of-day capture only
=========  ======  ========  ===================================================

The top's ``scan_in``, ``scan_en`` and ``scan_mode`` lie on the west edge
and ``scan_out[7:0]`` on the east edge, so each joined chain runs once along
the strip. Chain 8 holds only the time-of-day capture at the west end, so
``scan_out[8]`` stays on the west edge. ``scan_en`` reaches every scan
flip-flop and clock gate through a buffer tree of its own.

A top chain k holds its top segment and chain k of each partition, so its
length is L = l_top + 4 l_part and one load takes L x 50 ns at 20 MHz. The
lengths follow from the scan-inserted netlists and are reported with the
first layout run.

9. Grade set-up
===============

A build-time script reads the installed kit and writes the grade set-up into
the build folder. Synthesis, placement and routing and sign-off read only
the graded views. The changes from the kit are given in the table below,
and the Issoire-SHP Constraints and Grade document gives them in detail.

==================================  ==================================================
Item                                Change
==================================  ==================================================
cell delay and output transition    each value moved 8% of its size in the slow
tables, cells and SRAMs             direction, at every corner
setup, hold, recovery and removal   each value moved 8% of its size in the stricter
tables                              direction, at every corner
max_transition                      every value above 1.2 ns lowered to 1.2 ns
clock routing rule                  twice the minimum width and spacing on Metal4,
                                    Metal5 and TopMetal1 (section 6.3)
==================================  ==================================================

The constraints add ``set_max_transition`` of 1.2 ns on the design and
0.6 ns on clock paths, and the sign-off OCV of 5%, early and late, on top of
the grade. Note that a larger cell delay at the fast corner makes the data
side of a hold check easier. At that corner the grade tightens setup and the
hold constraint tables, but not the hold paths themselves, which are held by
the hold uncertainty of 50 ps and the 5% early derate. The kit's fast SRAM
views are characterized at -55 C and are used at the
fast corner of the cells (-40 C) as given.

Two checks give the grade evidence. The first compares each graded file with
the kit's line by line and fails on any change that is not a tightening. The
second reads the routed databases and fails on any clock net above the leaf
buffers that is off its layers or below twice the minimum width and spacing.

10. Timing budgets
==================

10.1 Top ports
--------------

The top's port budgets are set by prefix in the sign-off limits and given in
the table below. Each is the delay outside the block, counted from the mean
clock arrival at the port registers, and the block keeps the rest of the
period after the setup uncertainty of 0.2 ns. Every port is driven by a
``sg13g2_buf_4`` and loaded with 20 fF, and the minimum delay is 0 ns.

=======  ========  ========  ==========  ===========  ============
Prefix   Clock     Mode      Input (ns)  Output (ns)  Inside (ns)
=======  ========  ========  ==========  ===========  ============
qm\_     clk_core  func      2.9         2.9          4.04
mac\_    clk_core  func      3.2         3.2          3.74
tod\_    clk_ptp   func      4.0         .            3.80
ring\_   clk_ring  func      18.0        18.0         21.80
scan\_   all       shift     20.0 (40%)  20.0 (40%)   29.80
=======  ========  ========  ==========  ===========  ============

10.2 Partition ports
--------------------

Every partition port is registered inside the partition, and the top's end
of each boundary path is a register of section 3.2. A boundary path
therefore spans one period, divided between the top's register-to-pin path
and the partition's pin-to-register path. The top's share is estimated in
the table below for the slow corner with the graded cells.

=====================================================  ========
Top's share of a clk_core cycle                        Estimate
=====================================================  ========
top flip-flop, clock to output, with 5% derate         0.55 ns
up to 2.5 mm of buffered wire on Metal3 to Metal5      1.25 ns
skew between top and partition registers               0.25 ns
setup uncertainty                                      0.20 ns
total                                                  2.25 ns
=====================================================  ========

On the routed top the longest hop between a top register and a partition's
pins is 3.3 mm (section 5.2), and every such path meets the period with the
top's setup slack of +0.142 ns at the slow corner (run so_top6).

Every clk_core port of the partition is given 4.0 ns outside, the largest of
the top's budgets, so that no partition port path is looser than a port
path of the top. The top keeps 1.75 ns of margin on its share, and the
partition keeps 3.14 ns for a buffer, a short wire and its register. Where
two partitions face each other, on the ring, the parts that both keep must
fit one period together, so each ring port is given half of the period. The
budgets are given in the table below, and the constraint files follow them
as the Issoire-SHP Constraints and Grade document describes.

=====================================  ========  ==========  ===========  ===========
Ports                                  Clock     Input (ns)  Output (ns)  Inside (ns)
=====================================  ========  ==========  ===========  ===========
time_ns, desc_valid, desc_data,        clk_core  4.0         .            2.94
grant_ready, done_valid, done_port,
done_len
desc_ready, grant_valid, grant_data,   clk_core  .           4.0          2.94
gate_state
ring_in_*, ring_out_*                  clk_ring  20.0        20.0         19.80
scan_*                                 own       40% of its  40% of its   .
                                       chain     period      period
rst_core_n, rst_ring_n                 async     .           .            synchronized
=====================================  ========  ==========  ===========  ===========

The longest boundary path is the grant bus, from a partition's grant
register through up to 2.8 mm of wire (section 5.2) and the round robin to
the arbiter register at the middle of the north band. It must fit the 4.0 ns that the
partition leaves outside. Partitions 0 and 3, the two farthest from the
arbiter, therefore have one more register on their grant bus at the top, at
a cost of one cycle of the loop (section 3.3). Partitions 1 and 2 write
their grants straight into the arbiter's buffer. The hold side of every
budget is 0 ns, and hold across the boundary is judged by the flat timing
run with the real clock arrivals.

10.3 Stage budget
-----------------

Inside both levels the logic between two flip-flops is limited by the
period. Of 7.14 ns, the setup uncertainty takes 0.2 ns and a scan
flip-flop's clock-to-output and setup take about 0.96 ns graded and derated,
which leaves about 6.0 ns of graded logic with OCV, or about 5.3 ns at the
kit's own slow delays. Every pipeline stage of the RTL is sized to that, the
multiply of section 3.3 included.

11. Verification plan
=====================

11.1 Testbench
--------------

The self-checking top-level testbench ``shp_tb`` and its reference model are
written from the manual and this specification, independently of the RTL.
The model keeps every descriptor, grant, bucket, credit, gate list, counter
and register and judges each grant and each ring answer. The testbench's
queue manager keeps the credit rule, and its MACs hold one frame behind the
frame on the wire. The MACs check that every frame ends by its gate's close
where the window check placed it, later only by a forward change of the time
of day made after its judgement or by a delay that the bench itself added.
In the workload run the MACs start their frames on one
94-cycle grid and report in port order (section 3.4). Its runs are given in
the table below. The sign-off command's bench check runs all twelve on the
RTL of each level, and its gate-level check runs them again on the
synthesized and the routed netlists. In the closing runs so_part13 and
so_top7 of release 1.0.1 every run passed at both levels, with a worst
transmit-done to grant time of 13 cycles and a worst grant interval of 94
cycles. Release 1.1 ran the testbench with ``eco/tb.patch`` applied
(section 13), and in its closing runs so_part15 and so_top9 every run
passed at both levels on the patched RTL and on both netlists, with the
same figures. From release 1.2 the change and its cases are part of the RTL
and the testbench themselves.

==============  ==========================================================  ==========
Run             Checks                                                      Status
==============  ==========================================================  ==========
workload        all 16 ports with minimum frames, reporting in phase, the   passed
                figures done_to_grant_cycles (at most 19) and
                grant_interval_cycles (at most 94), ring writes and
                read-backs under load, counters read over the ring
isolation       a full port, discards, drop counters, one port closed for   passed
                a long gate interval
order           several frames of one stream, order and bucket              passed
                conformance, grant backpressure
window          long frame ahead of a short one near a gate close,          passed
                GRANT_LEAD and busy-until, busy-until after a done in
                phase with time_ns; from release 1.1 the window
                judgement at the longest frames (section 13): pairs of
                16,368 octets and sums of 32,700 and 32,701 octets at a
                done, closes between the true and the 18-bit need, and
                the lead and busy-until terms of 16,368-octet frames; a
                frame that would end just past its close behind the
                frame held at a done
idle            slow streams left idle, refill by the sweep, spacing of     passed
                the sweep's visits in an idle bank
credit          negative credit and its refresh, close grants of one        passed
                class, dones of two outstanding classes, chains of frames
                of one class each pushed 0 to 47 cycles before the done
                ahead of it, credit exact to the unit
gates           schedules, list changes, look-ahead, the 32-bit time        passed
                wrap, frames too long for the rest of an open entry held
                to the next window, a forward change of 1,000 ns of the
                time of day behind a frame on the wire, and 24 forward
                changes of 36 to 1,024 ns in sustained traffic on every
                gated port, each grant within 9 to 19 cycles of its done
ringmap         every memory and register block of every node, packet       passed
                rules, traffic before any gate list is written, fetches
                1 to 11 cycles behind a read of another word at each node
reset_core      core reset in traffic, first accesses, memory clear,        passed
                reset start swept over a ring access and a time transfer,
                ring accesses whose header reaches the node 4 to 77 ns
                after the reset starts, refused and not carried out,
                and at the first or second clk_ring edge after release,
                busy-until after resets of 160 to 400 ns near 2^40 ns
reset_ring_ptp  ring reset in traffic, first access, sweep over an access,  passed
                then from a new power-on PTP reset in traffic, sweep over
                a time-of-day transfer, all three resets together
enable          ports enabled before, at and after the base time of a       passed
                list change, disable and enable again before it, a core
                reset between request and base time, gates checked every
                cycle
stress          mixed traffic on every port with buckets, credits, gates,   passed
                backpressure and ring writes to live words
==============  ==========================================================  ==========

For the reset runs, each outcome is judged against the manual, section 8,
and sections 2.3 to 2.5 here. No interface transfers while blocked, a ring
access cut by a reset is carried out whole or not at all, and ``time_ns``
holds its value through a PTP reset and is never a mix of two captures. A
new time after the reset that differs from the held one by more than
1,024 ns forward, or that lies behind it, is a step of the time of day
(manual, section 9), and frames that arrive after a core reset before their
stream word is written are counted as discards.

11.2 Other simulations
----------------------

The sign-off command repeats every testbench run on the synthesized and the
final netlists. Four simulations of the project's own complete it:

- a short four-state simulation after reset, in which no control output is
  unknown
- a scan shift simulation through every chain of both levels, in shift mode
  at 20 MHz
- a unit simulation of the gate schedule engine alone (``make gate-unit``),
  whose testbench drives the time of day so that an entry change with a
  walk read of the old list in flight is followed by a list start in the
  next cycle (section 12.4). It checks the gates and close times of the new
  list's four entries and the ends of the first three.
  ``make gate-unit-before`` runs it on the RTL of commit f2a89c8, which
  lacks the second tag compare, and passes only if it fails there with an
  entry of the old list as entry 1
- a four-state simulation of the time-of-day unit behind its reset
  synchronizer, with the PTP reset asserted 2.0, 0.25 and 0.1 ns before and
  0.1 and 2.0 ns after a capture edge for 160 ns, and 0.1 ns before and
  after one for 3 ns, each with the handshake bit at 0 and at 1

Zero-delay simulation shows no metastability, so in the last of these a
monitor makes unknown every bit of the holding register that a load would
change, wherever its load enable changes away from a clk_ptp edge within
0.3 ns before or 0.2 ns after one. The run fails if the load enable or the
handshake bit changes away from an edge, if the held time is loaded within
four clk_ptp cycles of a change of the handshake bit, or if ``time_ns`` is
unknown, goes back, takes anything but a clean capture from before the
reset took effect, or resumes more than 100 ns after release at the
partitions. The same run on the time unit of commit f2a89c8, whose reset
cleared the phase and the handshake bit asynchronously, must fail.

11.3 Sign-off
-------------

Each level is signed off by the ``signoff`` command under the grade of
section 9, in both modes, partition first. Its checks cover the testbench on
RTL and netlists, coverage and mutants, equivalence, clock-domain crossings,
timing at every corner and mode with extracted parasitics, port budgets,
slew, capacitance and fanout, placement, routing, antennas, the power grid,
static IR drop, DRC and LVS. The project's own checks cover what the command
does not measure, as the table below gives.

=======================================  ===============  ================
Check                                    Level            Run in
=======================================  ===============  ================
utilization and floorplan targets        both             CI, make signoff
core skew and insertion, flat and per    both, flat       make signoff
level
clock slew at every clock-tree pin,      both             make signoff
each corner and mode
supply of every SRAM pin                 both             make signoff
hold-buffer area under 10% of cells      both             make signoff
flat timing across the hierarchy         flat             make signoff
scan shift simulation                    both             make signoff
four-state simulation after reset        top              make signoff
PTP reset at a capture edge              top time unit    make signoff
grade checks                             kit, routed      make signoff
=======================================  ===============  ================

For release 1.1, ``make signoff`` rebuilt release 1.0.1, applied the ECO
of section 13 and ran the sign-off command on the ECO's configurations of
both levels, and the own checks on the ECO's layouts. From release 1.2,
whose RTL holds that change, it builds and signs off the main
configurations of both levels again, and the ECO stage stays in the flow
with no patch of its own.

CI runs the sign-off command's lock, design and testbench checks on every
landing, mutants from the first landing whose testbench passes and coverage
from RTL freeze, in release 1.1 on the patched copy of section 13. It also runs the flow through global placement of the
partition, the equivalence checker on that netlist, an early sign-off of
each level and the floorplan check. A miss that is not yet closed stands in
the pending list with its figure. The closing sign-off runs and the own
checks are recorded in the project's run table.

12. Arithmetic widths
=====================

Every sum, difference, compare, counter and product of both levels is sized
from the extremes that the Interface and Register Manual allows. A quantity
that the manual bounds only through its field takes the largest value that
the field holds. Times are in ns and levels and credits in units of 1/32
octet unless a row says otherwise. Each row gives the result as one of the
following:

- fits: the worst value lies inside the width held
- wraps: the value is kept modulo its width, as the manual or this
  specification states, and every compare of it is valid inside the stated
  range
- saturates or clamps: the value stops at a limit that the manual gives
- truncates: low bits are dropped and the result can be smaller than the rule
- OVERFLOW: the true worst value exceeds the width, with no stated wrap and
  no clamp that masks it

Where a row changes in release 1.1, the result is given for release 1.0.1
and for release 1.1. Rows of release 1.2 give its widths, and section 12.11
collects what changed.

12.1 Extremes allowed by the manual
-----------------------------------

The extremes that the widths below are derived from are listed in the table
below, with the section of the Interface and Register Manual that allows
them.

==============================  ================  ====================================================
Quantity                        Manual section    Extreme
==============================  ================  ====================================================
frame length L                  3.1, 7.3          0 to 16,383 octets, MAX_LENGTH 16,383 at reset
wire time 8 x (L + 20)          5.3               up to 131,224 ns
rate                            5.1               0 to 65,535 units of 2^-14 octets per 8 ns (4 Gb/s)
burst                           5.1               0 to 1,023 units of 16 octets, 16,368 octets
                                                  (523,776 units)
level                           5.1               19 bits, up to 524,287 units (16,383.97 octets)
                                                  after a ring write
last_update                     5.1, 5.2          16 bits of 8 ns, any value after a ring write of
                                                  class word 0
elapsed                         5.1, 5.2          0 to 8,192 units of 8 ns (65,536 ns), saturating
idle_slope                      5.2               0 to 65,535 units of 2^-14 octets per 8 ns
hi_credit, lo_credit            5.2               0 to 65,535 octets (2,097,120 units)
credit                          5.2               signed 32 bits, -2^31 to 2^31 - 1 units after a ring
                                                  write
credit_rest                     5.2               0 to 511 after an update, 65,535 after a ring write
GRANT_LEAD                      5.3, 7.3          0 to 65,535 ns, 256 at reset
QUANTUM                         5.4, 7.3          0 to 65,535 octets, 0 at reset
deficit                         5.4               -65,536 to 65,535 octets
gate interval                   6                 1,024 to 16,777,215 ns (24 bits, floor 1,024)
list length                     6, 7.3            1 to 32 entries, look-ahead of 8 entries
cycle time of a list            6                 up to 32 x 16,777,215 = 536,870,880 ns
ADMIN_BASE_TIME                 6, 7.3            64 bits of ns
time of day                     9                 64 bits of ns, with steps of any size forward or
                                                  back
stamp time                      9                 19 bits of ns, its bits 18:3 the stamp
late enable after the base      6                 not limited
time
frame and octet counters        7.4               48 bits, wrap at 2^48
drop counters                   7.3               16 bits each, saturate at 65,535, four in DROPS
CANDIDATES                      1, 7.3            4 in this release (4 to 12 by section 1 of this
                                                  specification)
frame grants outstanding        3.2               2 per port
done reports                    4.1, 7.4          one per cycle, those of one port at least 94 cycles
                                                  apart
==============================  ================  ====================================================

Note that the bucket holds at most 16,368 octets while a frame can be 16,383
octets long. A frame longer than 16 times its stream's burst is discarded
(manual, section 3.1), so the worst frame that can be granted is 16,368
octets. The sums below still use 16,383, which bounds both.

12.2 Bucket update
------------------

The bucket update refills and debits a stream word in stages 3 to 5 of its
pipeline (section 3.3). The full sweep writes every word back at least once
in 4,096 cycles (section 3.5), so the elapsed time of a refill is at most
3,657 units of 8 ns between steps of the time of day, and 8,192 across one
(section 3.8). The arithmetic of the unit is given in the table below.

========================  ======================  ============================  ============================  ==========  ==============================
Signal or field           Unit                    Computes                      Worst value                   Width       Result
========================  ======================  ============================  ============================  ==========  ==============================
stamp                     shp_stamp_time          stamp time bits 18:3          any                           16          wraps modulo 65,536 (manual,
                                                                                                                          section 9)
elapsed_3                 shp_bucket              min(stamp - last_update,      8,192, 3,657 between steps    16, 14      difference wraps modulo
                                                  8,192)                                                                  65,536, result saturates at
                                                                                                                          8,192 (manual, section 5.1)
product                   shp_mult16              rate x elapsed, addend 0      65,535 x 8,192 =              30          fits
                                                                                536,862,720
refill                    shp_bucket              product[29:9]                 1,048,560                     21 in 23    truncates under 1/32 octet
                                                                                                                          (manual, section 5.1)
burst_limit               shp_bucket              16 x burst, at arrival and    16,368                        14          fits
                                                  head refresh
burst_discard             shp_bucket              length > 16 x burst           14-bit compare                14          fits
debit_3                   shp_bucket              length, in octets             16,383                        14          fits
level_3                   shp_bucket              stored level                  524,287                       19          fits
headroom_5                shp_bucket              burst x 512 - level           -524,287 to 523,776           20 signed   fits
level_less_5              shp_bucket              level - 32 x debit            -524,256 to 524,287           20 signed   fits
burst_less_5              shp_bucket              16 x burst - debit, in        -16,383 to 16,368             15 signed   fits, 5 low bits of 0 added
                                                  octets                                                                  at use
clip                      shp_bucket              headroom <= refill, or        23-bit compare                23          fits
                                                  headroom negative
refilled                  shp_bucket              level - debit + refill, used  -524,256 to 523,775           20 signed   fits
                                                  only without clip (refill <
                                                  headroom)
new_level                 shp_bucket              min(burst x 512, level +      0 to 523,776                  19          clamps at 0 (manual, section
                                                  refill) - debit, floor 0                                                5.1)
level_octets              shp_bucket              level[18:5]                   16,368 after a refill         14          fits
head_covered              shp_select_port         level_octets >= length        14-bit compare                14          fits
full_addr                 shp_bucket              sweep word address            0 to 255                      8           wraps modulo 256
full_tokens               shp_bucket              sweep visits owed             3                             2           saturates at 3
head_tokens               shp_bucket              head refreshes owed           3                             2           saturates at 3
debit_count               shp_bucket              debits queued                 4                             3           fits
========================  ======================  ============================  ============================  ==========  ==============================

12.3 Credit update
------------------

The credit update accrues, clips and debits the credit of a class in stages
3 to 5 of its pipeline (section 3.3). With ``H`` and ``L`` the limits and
``D`` the debit in units, stage 4 forms the bounds of the compares in 34
signed bits and holds each from 0 to 2^21 - 1, because the accrual is at
most 1,048,687. Stage 5 only compares the accrual with them. The three fixed results
of a clip or clamp are multiples of 32 units and are held in octets. The
arithmetic of the unit is given in the table below.

========================  ======================  ============================  ============================  ==========  ==============================
Signal or field           Unit                    Computes                      Worst value                   Width       Result
========================  ======================  ============================  ============================  ==========  ==============================
elapsed_3                 shp_credit              min(stamp - last_update of    8,192, 230 between steps and  16, 14      difference wraps modulo
                                                  word 0, 8,192)                ring writes                               65,536, result saturates at
                                                                                                                          8,192 (manual, section 5.2)
rest_3                    shp_credit              credit_rest of word 0         511, 65,535 after a ring      16          fits
                                                                                write
low_q                     shp_mult16              multiplicand x multiplier     65,535 x 127 + 65,535 =       23          fits
                                                  [6:0] + addend                8,388,480
high_q                    shp_mult16              multiplicand x multiplier     65,535 x 127 = 8,322,945      23          fits
                                                  [13:7]
product                   shp_mult16              idle_slope x elapsed +        65,535 x 8,192 + 65,535 =     30          fits
                                                  credit_rest, high_q x 128 +   536,928,255
                                                  low_q
accrual                   shp_credit              product[29:9]                 1,048,687                     21 in 34    fits, the rest is kept
                                                                                                              signed
rest_5                    shp_credit              product[8:0], or 0 at a       511                           9, 16       fits, stored bits 15:9 are 0
                                                  clip, clear or clamp                                        stored
debit_2                   shp_credit              length + 20, in octets        16,403                        15          fits
high_4, low_4             shp_credit              hi_credit, lo_credit, in      65,535                        16          fits
                                                  octets
credit_4                  shp_credit              stored credit                 -2^31 to 2^31 - 1             32 signed   fits
high_debit_4              shp_credit              hi_credit - debit, in octets  -16,403 to 65,535             18 signed   fits
to_high_5                 shp_credit              H - credit                    2^31 + 2,097,120              34 signed,  clamps to 0 to 2^21 - 1, the
                                                                                                              21 held     same compares, since the
                                                                                                                          accrual is at most 1,048,687
to_zero_5                 shp_credit              -credit                       2^31                          34 signed,  clamps to 0 to 2^21 - 1, as
                                                                                                              21 held     to_high_5
to_low_5                  shp_credit              D - L - credit                2^31 + 524,896                34 signed,  clamps to 0 to 2^21 - 1, as
                                                                                                              21 held     to_high_5
after_debit_5             shp_credit              credit - D                    -2^31 - 524,896               33 signed   fits
high_result_5             shp_credit              max(H - D, -L), in octets     -65,535 to 65,535             18 signed   fits, a multiple of 32 units
zero_result_5             shp_credit              -min(D, L), in octets         -65,535                       18 signed   fits, a multiple of 32 units
low_result_5              shp_credit              -L, in octets                 -65,535                       18 signed   fits, a multiple of 32 units
new_credit                shp_credit              accrue, clip at H, debit,     each branch within -2^31 to   34 signed,  clamps at H and -L (manual,
                                                  clamp at -L                   2^31 - 1                      32 stored   section 5.2)
write_back_word           shp_credit              credit, stamp, rest           57 bits                       57          fits, bits 15:9 of word 0
                                                                                                                          written as 0
held_count                shp_credit              configurations held per port  2                             2           fits
event_count               shp_credit              grants and dones queued       8                             4           fits
refresh_class             shp_credit              class visited, plain round    0 to 31                       5           wraps modulo 32
                                                  robin
refresh_tokens            shp_credit              visits owed                   15                            4           saturates at 15
refresh_flight            shp_credit              visits in stages 1 to 5       3                             2           fits
========================  ======================  ============================  ============================  ==========  ==============================

Up to release 1.1 the refresh visited only active classes with a negative
credit, and each update kept only ``product[31:9]``. A class left without an
update for more than 524,288 ns then took its elapsed time modulo 65,536,
and with one class waiting, refreshed about every 50 ns, an idle_slope
below 64 (3.9 Mb/s) accrued nothing. Both were rules of use of the manual.
Release 1.2 keeps ``product[8:0]`` in ``credit_rest``, so the accrual no
longer truncates, and refreshes all 32 classes in turn with the
elapsed time saturating at 8,192, so it no longer wraps (section 14).

12.4 Gate schedule engine
-------------------------

The gate schedule engine keeps entry ends and close times as 32-bit views of
``time_ns`` and compares them by the sign of their difference, which is
valid while the two lie less than 2^31 ns (2.1 s) apart. The furthest close
time lies 8 entries ahead, at most 134,217,720 ns. The running list is
walked entry by entry, and only the search of section 3.9 sums its cycle
time. After a search every end lies less than 2^30 ns ahead. The end of
entry 0 of a first pass is loaded only once it lies less than 2^30 ns ahead,
and the port's gates stay closed until then (section 3.9), so every close
time, and every ``room_time`` of section 12.5, stays below 2^31 ns. A close
time, like the end of the walk's last entry, lies at most 7 intervals after
the current entry's end, below 2^27 ns, so each is held as its bits 26:0 and
one bit that is set when its bits 31:27 are one above those of the current
end. The bit is cleared at an entry change that moves the current end's bits
31:27 up to the kept close time's. The next entry's end lies one interval
after the current end, below 2^24 ns, and is held the same way from bit 24.

The walk of each port has one read of the gate list in flight, returned
two cycles after its issue. Every move of a port's walk other than a step
(an entry change, a list start, a search result or a time step) inverts
the port's 1-bit ``walk_tag``, and a walk read carries the tag of its
issue cycle. The walk can move in the cycle of the issue and again in the
next, when an entry change is followed by a list start, and the two
inversions restore the tag. A walk read is therefore taken only if its tag
equals the port's both one cycle after the issue and at the return, which
costs one register (``read_moved_2``). A read of the old list never becomes
entry 1 of a new list (manual, section 6).

The arithmetic of the unit is given in the table below.

========================  ======================  ============================  ============================  ==========  ==============================
Signal or field           Unit                    Computes                      Worst value                   Width       Result
========================  ======================  ============================  ============================  ==========  ==============================
read_interval             shp_gate_engine         entry interval, floor 1,024   16,777,215                    24          clamps at 1,024 (manual,
                                                                                                                          section 6)
step_end                  shp_gate_engine         previous end, base time or    32-bit view                   32          wraps modulo 2^32
                                                  time_ns, plus interval
end_distance              shp_gate_engine         time_ns[31:0] - current_end   below 2^30 ahead or behind    32          wraps modulo 2^32, sign valid
                                                                                after a search                            below 2^31 (section 3.9)
close_end                 shp_gate_engine         end of the open run, up to 8  8 x 16,777,215 = 134,217,720  32, held    fits below 2^31, given out as
                                                  entries                       ahead                         as 28       close_time
close_low                 shp_gate_engine         bits 26:0 of close_end        any                           27          fits
close_high_ahead          shp_gate_engine         bits 31:27 of close_end less  close_end - current_end at    1           fits, bits 31:27 are
                                                  those of current_end          most 7 x 16,777,215 =                     current_end[31:27] +
                                                                                117,440,505, below 2^27, so               close_high_ahead modulo 32
                                                                                0 or 1
walk_low,                 shp_gate_engine         bits 26:0 of the end of the   at most 7 x 16,777,215 =      27, 1       fits
walk_high_ahead                                   walk's last entry, and        117,440,505 after
                                                  whether its bits 31:27 are    current_end, below 2^27, so
                                                  one above those of            0 or 1
                                                  current_end
next_low,                 shp_gate_engine         bits 23:0 of the next         next end - current_end is     24, 1       fits
next_high_ahead                                   entry's end, and whether its  one interval, at most
                                                  bits 31:24 are one above      16,777,215, below 2^24, so 0
                                                  those of current_end          or 1
base_reached              shp_gate_engine         time_ns >= ADMIN_BASE_TIME    64-bit compare                64          fits
first_borrow,             shp_gate_engine         E[29:0] < T[29:0], E[63:30]   30-bit and 34-bit compares    30, 34      fits, E - T in [0, 2^30) with
first_same, first_above                           = T[63:30], E[63:30] =                                                  no wrap past 2^64
                                                  T[63:30] + 1 without a carry
                                                  chain, for E the entry 0 end
anchor_end                shp_gate_engine         ADMIN_BASE_TIME or start of   2^64 - 1                      64          wraps modulo 2^64, never
                                                  entry 0, plus interval                                                  reached
elapsed                   shp_gate_search         T, then T - anchor_end        2^64 - 1                      64          wraps modulo 2^64, whole again
                                                  rotated in the division,                                                after the last bit
                                                  then the result
add_sum                   shp_gate_search         each half of T - anchor_end   33-bit sum                    33          fits, the carry out of the
                                                  with the carry between them,                                            high half gives the sign that
                                                  T[31:0] rebuilt at the find,                                            chooses FIRST or SUM
                                                  then plus distance
near                      shp_gate_search         anchor_end - T at most 2^30   bits 63:30 of T - anchor_end  34          fits, else retried (manual,
                                                                                all 1                                     section 9)
cycle_time                shp_gate_search         sum of OPER_LENGTH intervals  32 x 16,777,215 =             29          fits below 2^29
                                                                                536,870,880
shifted                   shp_gate_search         2 x remainder + next bit      2 x 536,870,879 + 1           30          fits, not held
remainder                 shp_gate_search         shifted, less cycle_time if   536,870,879                   29          fits
                                                  not below it, then the
                                                  walk's remainder and
                                                  distance
divide_count              shp_gate_search         dividend bits taken           0 to 63                       6           fits, 64 bits
issue_entry,              shp_gate_search         read counters, OPER_LENGTH    0 to 33                       6           fits
return_entry                                      addressing entry 0
walk_difference           shp_gate_search         remainder - I(k)              -16,777,215 to 536,870,879    30 signed   fits
distance                  shp_gate_search         I(k) - remainder              1 to 16,777,215               24 in 29    fits
result (add_sum)          shp_gate_search         T[31:0] + distance, with      32-bit view, at most          32          wraps modulo 2^32, sign valid
                                                  T[31:0] = (T -                16,777,215 ahead                          below 2^31
                                                  anchor_end)[31:0] +
                                                  anchor_end[31:0]
walk_entry                shp_gate_engine         next entry, 0 after           31                            5           wraps at OPER_LENGTH
                                                  OPER_LENGTH - 1
following_index           shp_gate_engine         entry after the current one   31                            5           wraps at OPER_LENGTH
step_depth                shp_gate_engine         walk_count + 1                7                             3           fits
walk_limit                shp_gate_engine         OPER_LENGTH - 1, at most 7,   7                             3           fits
                                                  from the list length
close_depth               shp_gate_engine         depth of a close time         7                             3           fits
admin_length_port         shp_gate_engine         ADMIN_LENGTH, 0 as 1, above   32                            6           clamps (manual, section 7.3)
                                                  32 as 32
compare_port              shp_gate_engine         port compared, one per        0 to 3                        2           wraps modulo 4
                                                  cycle, phase[1:0]
phase                     shp_gate_engine         ring slot                     0 to 15                       4           wraps modulo 16
========================  ======================  ============================  ============================  ==========  ==============================

12.5 Selection tree and window check
------------------------------------

The window check of each port (manual, section 5.3) takes one slot in two
cycles. The first registers the slot's class. The second reads the gate
state and close time of that class from the gate engine's registers, adds
the frame's 8 x length, the overhead, the margin and the lead or the frame
ahead in one sum, and compares it with the room to the close time. Nothing
of the check is held between the two cycles but the class, so the close time
and ``time_ns`` of a judgement are those of one cycle. A room of 2^18 ns or
more (2^19 ns for the judgement prepared for a done, from release 1.1)
covers every need without a compare. The margins are 172 ns and 220 ns with
``CANDIDATES`` at 4, and 236 ns and 348 ns at 12. The busy-until time lies
at most 65,535 + 2 x 131,224 = 327,983 ns ahead of ``time_ns``, and a
busy-until time that has passed is flagged before the 32-bit view can wrap. The
arithmetic of the window check is given in the table below.

========================  ======================  ============================  ============================  ==========  ==============================
Signal or field           Unit                    Computes                      Worst value                   Width       Result
========================  ======================  ============================  ============================  ==========  ==============================
commit_wire, tail_wire    shp_select_window       length + 20                   16,403                        15          fits
next_wire_time            shp_select_window       8 x wire length of the frame  131,224                       18          fits
                                                  behind
frame_time                shp_select_window       8 x length                    131,064                       18          fits
done_start                shp_select_window       max(GRANT_LEAD,               131,224                       18          fits
                                                  next_wire_time)
need_busy                 shp_select_window       frame_time + 292              131,356                       18          fits
need_lead                 shp_select_window       frame_time + GRANT_LEAD +     131,064 + 65,867 = 196,931,   18          fits
                                                  160 + 172                     196,995 with 12 candidates
need_done                 shp_select_window       frame_time + done_start +     131,064 + 131,224 + 380 =     18, 19      1.0.1: OVERFLOW, wraps above
                                                  160 + 220                     262,668                       from 1.1    262,143 when the two lengths
                                                                                                                          add up to 32,701 or more. 1.1:
                                                                                                                          fits
room_time                 shp_select_window       close - time_ns               134,217,720                   32          wraps modulo 2^32, negative
                                                                                                                          once the close has passed
room_busy                 shp_select_window       close - busy_until            134,217,720                   32          wraps modulo 2^32, busy_past
                                                                                                                          masks a passed busy-until
covers                    shp_select_window       room[17:0] >= need, or        18-bit compare                18          fits for need_busy and
                                                  room[30:18] not 0                                                       need_lead
covers_done               shp_select_window       room[18:0] >= need, or        19-bit compare                19          fits, from 1.1
                                                  room[30:19] not 0
outstanding               shp_select_window       frame grants outstanding      2                             2           fits
========================  ======================  ============================  ============================  ==========  ==============================

In release 1.0.1, a candidate of 16,383 octets behind a frame of 16,383
octets needs 262,668 ns, and the 18-bit sum gives 524 ns. A candidate whose
gate closes 200,000 ns after the done is judged to fit and ends 262,448 ns
after the done, 62,448 ns past the close. Two frames of 16,368 octets, the
longest that a bucket grants, need 262,428 ns and wrap as well. The sum
wraps whenever the two lengths add up to 32,701 octets or more. Release 1.1
holds the sum and its compare in 19 bits.

A class without candidates has a deficit of 0 (manual, section 5.4), so the
deficit engine holds a deficit only for a class that has a known candidate.
Each port has min(``CANDIDATES``, 8) entries, 4 in this release. An entry
holds a class, its deficit and its order against the other entries of the
port, one bit for each ordered pair. The class answer that makes a class
present takes the lowest free entry at 0. The commit of the last candidate
of the class frees the entry in the grant register's cycle (cycle 6 of
section 3.3), and a free entry stands for a deficit of 0, so the engine has
no clearing step. An answered slot holds no class yet, so the other slots of
its port take at most ``CANDIDATES`` - 1 entries and one is always free. A
class answered in the cycle in which its last candidate is committed keeps
its entry at 0. An entry that starts at 0 takes its order bits from the sign
and the zero of each other deficit, including a deficit that the engine
writes in the same cycle. The engine charges and refills one entry a cycle,
so a refill takes at most 4 cycles. The tree finds the entry of each slot by
its class. With ``CANDIDATES`` at 4 a port keeps 4 deficits and 12 order
bits, where one entry for each of the 8 classes took 8 deficits and 56 order
bits.

The busy-until time, the selection and the deficits hold the arithmetic
given in the table below.

========================  ======================  ============================  ============================  ==========  ==============================
Signal or field           Unit                    Computes                      Worst value                   Width       Result
========================  ======================  ============================  ============================  ==========  ==============================
step2_wire                shp_select              length + 20, from the grant   16,403                        15          fits
                                                  register
step2_lead_time           shp_select              time_ns + GRANT_LEAD          32-bit view                   32          wraps modulo 2^32
charge_busy               shp_select              start + 8 x (length + 20)     start + 131,224               32          wraps modulo 2^32
done_busy                 shp_select              time_ns + next_wire_time      time_ns + 131,224             32          wraps modulo 2^32
step_busy                 shp_select              busy_until + move_ns          32-bit view                   32          wraps modulo 2^32 (manual,
                                                                                                                          section 9)
earlier()                 shp_select              sign of a - b                 327,983                       32          fits below 2^31
past_pointer              shp_select              port checked for a passed     0 to 3                        2           wraps modulo 4
                                                  busy-until
refresh_pointer,          shp_select              slot judged, one for all      CANDIDATES - 1                2, 4 with   fits
judged_pointer                                    four ports                                                  12
pointer                   shp_select              port round robin              0 to 3                        2           wraps modulo 4
count_now                 shp_select_port         candidates held               CANDIDATES, 12 at most        4           fits
answer_discard            shp_select_port         length > MAX_LENGTH           14-bit compare                14          fits
op_wire                   shp_select_deficit      length + 20                   16,403                        15          fits
charged                   shp_select_deficit      deficit - (length + 20)       -65,536 - 16,403 = -81,939    18 signed   fits, then clamps at -65,536
                                                                                                                          (manual, section 5.4)
refilled                  shp_select_deficit      deficit + QUANTUM             65,535 + 65,535 = 131,070     18 signed   fits, then clamps at 65,535
                                                                                                                          (manual, section 5.4)
deficit                   shp_select_deficit      stored deficit                -65,536 to 65,535             17 signed   saturates
op_entry, second_entry    shp_select_deficit      deficit entry of a class      min(CANDIDATES, 8) - 1 = 3,   2, 3 with   fits
                                                                                7 with 12 candidates          12
new_key, key              shp_select_deficit      order compare, sign bit       17-bit compare                17          fits
                                                  inverted
========================  ======================  ============================  ============================  ==========  ==============================

12.6 Ring node and partition registers
--------------------------------------

The ring node and the partition registers hold the counters and views given
in the table below. The same ring node serves the top.

========================  ======================  ============================  ============================  ==========  ==============================
Signal or field           Unit                    Computes                      Worst value                   Width       Result
========================  ======================  ============================  ============================  ==========  ==============================
DROP_FULL                 shp_part_regs           +1 per descriptor to a full   one per cycle                 16          saturates at 65,535 (manual,
                                                  port                                                                    section 7.3)
DROP_LENGTH               shp_part_regs           +1 per discard                one per cycle                 16          saturates at 65,535
SPURIOUS_DONE             shp_part_regs           +1 per spurious done          one per cycle                 16          saturates at 65,535
DROP_BURST                shp_part_regs           +1 per discard above 16 x     two per cycle                 16          saturates at 65,535 (manual,
                                                  burst, at arrival and at                                                section 7.3)
                                                  the head
busy_until view           shp_part_regs           PORT_STATUS bits 47:16        32-bit view                   32          wraps modulo 2^32
clear_addr                shp_part                memory clear address, runs    255                           8           wraps modulo 256
                                                  on after the clear
ring_phase                shp_part                clear_addr[3:0], ring slot    0 to 15                       4           wraps modulo 16, cycle 15 of
                                                  of the memory units                                                     16 reserved
sweep_timer               shp_part                sweep and refresh spacing     11                            4           wraps modulo 12, heads every
                                                                                                                          48 / (2 x CANDIDATES), words
                                                                                                                          every 12 and refresh every 6
                                                                                                                          cycles
word_index                shp_ring_node           word of a packet              5                             3           fits
header_hop - 1            shp_ring_node           hop of a passed packet        1 to 7                        3           fits, hop 0 with ack 0 is
                                                                                                                          taken
========================  ======================  ============================  ============================  ==========  ==============================

12.7 Top: descriptor steering and grant arbiter
-----------------------------------------------

Descriptor and done steering select a partition by port bits and hold no
arithmetic. The grant arbiter and its channels hold the counters given in
the table below.

========================  ======================  ============================  ============================  ==========  ==============================
Signal or field           Unit                    Computes                      Worst value                   Width       Result
========================  ======================  ============================  ============================  ==========  ==============================
candidate                 shp_top_grant           last + offset, round robin    0 to 3                        2           wraps modulo 4
count                     shp_top_grant_channel   grants buffered               4                             3           fits
available, credits        shp_top_grant_channel   credits + pop + unused        4                             3           fits
                                                  reservation
write_index, read_index   shp_top_grant_channel   buffer pointers               0 to 3                        2           wraps modulo 4
========================  ======================  ============================  ============================  ==========  ==============================

12.8 Top: time of day
---------------------

The time of day is carried in full, 64 bits of ns, which last about 584
years. The partitions use the 32-bit view ``time_ns[31:0]`` for the window
check, the busy-until time and the gate lists, and the stamp, bits 18:3 of
the stamp time of section 3.8, for the stream and class words. The
arithmetic of the unit and of the stamp time is given in the table below.

========================  ======================  ============================  ============================  ==========  ==============================
Signal or field           Unit                    Computes                      Worst value                   Width       Result
========================  ======================  ============================  ============================  ==========  ==============================
phase                     shp_top_time            clk_ptp cycle of the capture  0 to 3                        2           wraps modulo 4
time_ns                   shp_top_time            captured time of day          2^64 - 1                      64          fits
time_ns[31:0]             shp_part                32-bit view                   4,294,967,295                 32          wraps modulo 2^32, compared
                                                                                                                          within 2^31
ahead_small, back_small   shp_stamp_time          1 <= time_now - time_last <=  64-bit test                   1 each      fits, upper bits tested for 0
                                                  1,024, and the same back                                                without a carry chain
ahead_jump                shp_stamp_time          1 <= time_now - time_last <=  64-bit test                   1           fits
                                                  65,536
delta                     shp_stamp_time          (time_now - time_last)        2^32 - 1                      32          wraps modulo 2^32
                                                  modulo 2^32, held to the
                                                  next change
move_ns                   shp_stamp_time          delta at a step, delta - 32   2^32 - 1                      32          wraps modulo 2^32
                                                  at a normal update
jump_ns                   shp_stamp_time          delta[18:0] with              65,536                        19          fits
                                                  ahead_jump, else 65,536
stamp_ns                  shp_stamp_time          stamp time, plus delta        2^19 - 1                      19          wraps modulo 2^19
                                                  or jump_ns
hold_count                shp_stamp_time          8,191 at every step, counts   8,191                         13          fits
                                                  down to 0
stamp                     shp_bucket, shp_credit  stamp_ns[18:3]                65,535                        16          wraps modulo 65,536 (manual,
                                                                                                                          section 9)
stamp_before              shp_stamp_time          stamp before its last move    65,535                        16          fits
stamp_age                 shp_stamp_time          cycles since the last move    3                             2           saturates at 3
stamp_late                shp_bucket, shp_credit  stamp of three cycles         65,535                        16          fits, exact while moves are
                                                  earlier                                                                 4 cycles apart or more, as
                                                                                                                          they are after the memory
                                                                                                                          clear (section 3.8)
========================  ======================  ============================  ============================  ==========  ==============================

12.9 Top: counters
------------------

The counter unit adds 1 to the frames word and ``mac_done_len`` to the
octets word of the retired frame's port and class. At the most, a port
retires 1,488,095 frames of 64 octets a second, or 124.8 million octets a
second in frames of 16,383 octets. The arithmetic of the unit is given in the
table below.

========================  ======================  ============================  ============================  ==========  ==============================
Signal or field           Unit                    Computes                      Worst value                   Width       Result
========================  ======================  ============================  ============================  ==========  ==============================
frames word               shp_top_counter         read_data + 1                 2^48 after 6.0 years          48          wraps at 2^48 (manual, section
                                                                                                                          7.4)
octets word               shp_top_counter         read_data + mac_done_len      2^48 after 26.1 days          48          wraps at 2^48 (manual, section
                                                                                                                          7.4)
queue_count               shp_top_counter         frames outstanding per port   2                             2           saturates at 2
next_port                 shp_top_counter         pick + 1, round robin         0 to 15                       4           wraps modulo 16
turn_count                shp_top_counter         ring turn, 1 cycle in 16      0 to 15                       4           wraps modulo 16
step                      shp_top_counter         step of an update             3                             2           fits
clear_addr                shp_top_counter         memory clear address          255                           8           fits, 256 cycles
========================  ======================  ============================  ============================  ==========  ==============================

12.10 Top: register block
-------------------------

The top's register block decodes addresses and returns ``CANDIDATES`` or a
48-bit counter in the 64-bit read data. It holds no other arithmetic, as the
table below shows.

========================  ======================  ============================  ============================  ==========  ==============================
Signal or field           Unit                    Computes                      Worst value                   Width       Result
========================  ======================  ============================  ============================  ==========  ==============================
core_rdata                shp_top_regs            counter, zero-extended        2^48 - 1                      64          fits
========================  ======================  ============================  ============================  ==========  ==============================

12.11 Results
-------------

The rows whose result is OVERFLOW or truncates, or that a rule of use of
the manual covered, are collected in the table below, with what releases
1.1 and 1.2 do about each.

======================  ==========================  ==========================  ==========================
Signal                  Release 1.0.1               Release 1.1                 Release 1.2
======================  ==========================  ==========================  ==========================
need_done               18 bits, wraps above        19 bits, compared with      as release 1.1
                        262,143 ns, worst 262,668   room[18:0] and
                        ns: OVERFLOW                room[30:19]: fits (section
                                                    13)
accrual                 dropped whole when below 1  unchanged, a rule of use    product[8:0] kept in
                        unit: truncates,                                        credit_rest: fits, exact
                        idle_slope below 64 never                               to one unit (section 12.3)
                        recovers a negative credit
elapsed_3 (credit)      wraps after 524,288 ns      unchanged, a rule of use    every class refreshed in
                        without an update, as the                               turn, saturates at 8,192:
                        manual gave                                             never wraps
elapsed_3 (bucket)      wraps after 524,288 ns,     unchanged                   saturates at 8,192, reached
                        never reached between                                   only across a time step
                        sweeps
end_distance            wrong sign 2^31 ns after    unchanged, a rule of use    search, every end within
                        the end of entry 0 at a                                 2^30 ns (section 3.9)
                        late enable
frames longer than 16   held their slot for ever,   unchanged, a rule of use    discarded at arrival and
x burst                 a rule of use                                           counted in DROP_BURST
refill (bucket)         truncates under 1/32 octet  unchanged                   unchanged, bounded by the
                        per write-back                                          manual (section 5.1)
======================  ==========================  ==========================  ==========================

13. Release 1.1
===============

Release 1.1 removes the overflow of the window judgement at a transmit-done
(section 12.5) as a functional ECO on the routed partition of release
1.0.1. The released RTL, testbench and flow scripts stay as they are, so
``make`` still rebuilds the databases of release 1.0.1, and the change
reaches the layout through a scripted stage on that database.

13.1 Change
-----------

The judgement made for the case of a done adds the candidate's wire time
to the need prepared one cycle ahead (section 12.5). Release 1.1 holds the
sum in 19 bits and compares it with ``room_time[18:0]``, with
``room_time[30:19]`` not 0 covering any need. The need prepared ahead
(``done_need``) keeps its 18-bit register, since its worst value is
131,604 ns. The change is the patch ``eco/rtl.patch`` of
``shp_select_window``. It adds no register and changes no port, register
field, memory word or scan chain. The next state of 16 registers changes,
the judgement ``slot_fits_done`` of each slot of each port, and every other
register keeps its next state, which the equivalence proof of the ECO's
sign-off run shows register by register.

The test change is the patch ``eco/tb.patch`` of the testbench and the
reference model (section 11.1). ``make eco-src`` copies ``rtl/``, ``tb/``
and ``model/`` to ``build/eco/src`` and applies both patches there, and
the design descriptions ``designs/shp_part.eco.json`` and
``designs/shp_top.eco.json`` name that copy.

13.2 ECO stage
--------------

The stage takes the routed partition of release 1.0.1 (``build/part``)
and writes the partition of release 1.1 to ``build/eco/part``. Its steps
are given in the table below.

====  ==============================  ================================================================
Step  Make target                     Action
====  ==============================  ================================================================
1     ``eco-synth-part``              synthesizes the patched copy with the settings of the release,
                                      and 1.0 ns more setup uncertainty on ``clk_core``, so that the
                                      carried logic is mapped for the fixed placement around it
2     ``eco-plan``                    takes the registers that ``eco/registers.txt`` names, and lists
                                      the new netlist's gates in their fan-in cones down to register,
                                      SRAM and port leaves (``flow/eco/cones.py``)
3     ``eco-part-place``              finds each leaf and register in the routed database by name,
                                      adds the cone's gates under new names (``eco_*``), connects the
                                      registers to them, removes the old cones' gates that drive
                                      nothing, places the new gates at the mean place of their
                                      neighbours and legalizes them with every other cell locked,
                                      repairs the new logic with every other cell and net held, and
                                      routes globally, with the wires of every changed net removed
4     ``eco-part-route``              routes in detail, repairs setup and hold on the extracted routes
                                      with every cell of the release held, fills and writes the
                                      database, DEF, netlist and parasitics
5     ``eco-part-except``             holds the list of removed cells to the one that the ECO's sign-off
                                      configuration names
6     ``eco-part-gds``,               merges the GDS and writes the LEF and the Liberty view of each
      ``eco-part-abstract``           corner, each corner in a session of its own
7     ``eco-top``                     copies the top's database, DEF, netlist and parasitics of release
                                      1.0.1, merges its GDS with the new partition, and writes the
                                      top's views over the new partition's views
====  ==============================  ================================================================

The registers that change are named, not found by comparing cones: a new
synthesis is not local, and a structural comparison of the two netlists
found half of all endpoints changed. The equivalence checker, run on the
released and the patched netlists with registers paired by name, found
exactly 16 points that differ (record eco_part_1). The repair at placement
aims 0.4 ns beyond setup, and the repair on the extracted routes 0.5 ns of
setup and 0.05 ns of hold, because sign-off reads the new paths up to
0.36 ns slower than the repair's own extraction does, and the release's
paths already meet hold with 0.09 ns or more on that reading.

The ECO keeps the release's clock tree, pins and every cell outside the
replaced cones where they stand. The old cones are not reused, because the
gates and nets of a new synthesis do not match the database by name, and
only registers do. A cone of the new netlist that also computes the
judgement ``slot_fits`` (the close-time difference) is carried whole, and
the release's copy stays for ``slot_fits``.

13.3 Results
------------

The plan (``make eco-plan``) carries 1,742 gates and 2,184 nets, with 442
leaves, into the routed partition. The same 16 registers' cones hold 1,637
gates and 2,079 nets in the released netlist, and 428 of those gates
drive nothing else and are removed. Local repair at placement and on the
extracted routes rebuilds part of the new logic and buffers it, so the
ECO's 2,091 new cells are 1,416 carried gates, 313 rebuilt gates, 353
buffers and 9 hold buffers. The partition
before and after the ECO is compared in the table below, from the closing
runs so_part13 (release 1.0.1) and so_part15 (release 1.1).

=====================================  ==============  ==============
Figure                                 Release 1.0.1   Release 1.1
=====================================  ==============  ==============
cells added, removed, moved, resized   .               2,091, 428,
                                                       0, 0
nets rerouted                          .               5,526
placed standard cells                  54,899          56,562
cell area                              1,041,538 um2   1,056,932 um2
wire length                            3.773 m         3.908 m
setup slack, slow corner               +0.267 ns       +0.127 ns
setup slack, typical corner            +1.929 ns       +1.934 ns
setup slack, fast corner               +2.308 ns       +2.314 ns
hold slack, slow corner                +0.355 ns       +0.355 ns
hold slack, typical corner             +0.204 ns       +0.201 ns
hold slack, fast corner                +0.112 ns       +0.111 ns
=====================================  ==============  ==============

The worst setup path of release 1.1 runs through a carried cone into
``slot_fits_done``, which holds one more carry level than before. The
partition's LEF keeps its pins and shapes, and only the antenna areas of
the port nets that the ECO rerouted change. The top's setup and hold are
those of release 1.0.1 within 1 ps.

13.4 Sign-off
-------------

Each level of the ECO has a sign-off configuration of its own,
``signoff/shp_part_eco.toml`` and ``signoff/shp_top_eco.toml``, with the
locked limits of its level, the patched copy as its design, and a
``[frozen]`` table. The partition's table starts from the routed DEF of
release 1.0.1 and freezes its ports, pins, pin order, outline, clock tree
and the placement of every cell, except the cells that the ECO removed,
which ``signoff/shp_part_eco.removed.toml`` lists as the stage writes them.
The top's DEF is that of release 1.0.1 byte for byte, which
``make release-digests`` shows, and its table freezes the ports, netlist,
clock tree and logic of the released top netlist. The ECO's own targets
are goals of the configurations, given in the table below with the bound
that the patch's size sets before the run.

=================================  ===========  ========================================================
Goal                               Bound        Derived from
=================================  ===========  ========================================================
cells added, partition             2,178        the new cones' 1,742 gates and a quarter more for repair
cells removed, partition           1,637        the released cones' gates
cells moved and resized,           0            every cell of the release held
partition
nets rerouted, partition           6,394        both cones' 4,263 nets and half as many again for repair
                                                and the router's neighbours
setup slack, slow corner,          0.10 ns      one more carry level on the paths into
partition                                       ``slot_fits_done``, 1.4% of the period
other slack, partition             release      0.05 ns of setup and 0.01 ns of hold against so_part13,
                                   less margin  at each corner, and hold in shift mode
slack, top                         release      0.01 ns against so_top7 at each corner, setup and hold,
                                   less 0.01    and hold in shift mode
                                   ns
=================================  ===========  ========================================================

14. Release 1.2
===============

Release 1.2 removes the four rules of use that release 1.1 left in the
manual, and gives the outcome of a step of the time of day. It is a new
revision of the RTL, built and signed off from scratch, because the changes
reach the credit pipeline, class word 0, the arrival and the gate engine,
so it is not an ECO. Its RTL holds the window judgement of release 1.1
(section 13), and release 1.1 stays buildable from its own commit.

The main line holds the RTL, reference model and testbench of release
1.2 with the area changes of section 14.4. Release 1.2 is not yet signed
off (section 14.5).

14.1 Change
-----------

Each rule of use of release 1.1 and what replaces it are given in the table
below.

==============================  ==================================  ==================  =========
Rule of use in release 1.1      Release 1.2                         Modules             Manual
==============================  ==================================  ==================  =========
every idle_slope 0 or 64 or     the part of each product below one  shp_credit,         5.2
more, because each update kept  credit unit kept in credit_rest,    shp_mult16
only the floor of the accrual   bits 15:0 of class word 0, and
                                added to the next product
a class not updated for         refresh of all 32 classes, each     shp_credit          5.2
524,288 ns accrued for its      within 256 cycles, an inactive
elapsed time modulo 524,288 ns  class with a credit of 0 or more
                                written back at 0, elapsed time
                                saturating at 8,192 units
MAX_LENGTH of a class at most   discard at arrival of a frame       shp_bucket,         3.1, 7.3
16 x burst of every stream of   longer than 16 x burst, and at the  shp_select_port,
the class                       head refresh after a lower burst    shp_part_regs
                                is written, counted in DROP_BURST
a port disabled after entry 0   in-phase search of the entry in     shp_gate_engine,    6
was read enabled again within   force, every gate closed until the  shp_gate_search
2^31 ns, with the gates         port is in phase
following the catch-up at up
to 200 ns an entry
none, time of day never         stamp time, saturated elapsed       shp_stamp_time      9
decreasing                      time, search at a step and
                                busy_until moved by the step
==============================  ==================================  ==================  =========

The floor of each update lost the low 9 bits of every product. With one
class waiting the refresh came about every 50 ns, so a slope below 64 gained
nothing and any slope that is not a multiple of 512 gained up to a fifth
less than its rate. The rest now rides in the product's own sum (section
3.3). A refresh of only the classes whose credit can still change is not
enough, because a class that recovered to 0 and went quiet would be updated
at its next grant across the wrap, with a credit after the frame that
depends on its idle time modulo 524,288 ns. The refresh therefore visits
every class, one visit owed every 6 cycles, which takes the class table
from the 49.4 of 94 cycles that release 1.1 counted to 72.9 (section 3.5).

A frame longer than 16 times its stream's burst can never be held by the
bucket and held its slot for ever. The arrival already reads the stream
word, and the head refresh reads it again at least once in 64 cycles, so
both discard such a frame without a new memory access. The discard after a
core reset, when every burst reads 0, follows from the same rule, and the
manual states it (section 8).

A late enable walked the entries since the base time, with its gates
following each one, and after 2^31 ns the engine's 32-bit compares gave
the wrong sign. The search (section 3.9) finds the entry in force from the
remainder of the time since the end of the first pass, because the first
pass keeps the interval of entry 0 read at the request while later passes
use entry 0 as it stands. A change request or a disable during a search
ends it, so that the new list never takes the old list's phase.

A step of the time of day, from a PTP correction or a PTP reset held for
long, brought back the wraps of the elapsed times and the catch-up of the
gate lists. The stamp time moves by the step, at most 65,536 ns, where the
elapsed time saturates, so an update across a small forward step accrues
exactly and one across a large step or a step back accrues a bounded
65,536 ns. A correction back of up to 1,024 ns, as a PTP servo makes, is
not a step, so routine corrections neither accrue a jump nor close any
gate. Every enabled list runs the search at a step, and ``busy_until``
moves with the time. The first time update after a core reset is a step
for the lists and busy-until times (section 3.8).

14.2 Budgets
------------

Each budget of this specification is given for both releases in the table
below. Release 1.1's figures are those of its specification, and each
figure of release 1.2 names the section that derives or measures it.

==================================  =========================  =============================  =======
Budget                              Release 1.1                Release 1.2                    Section
==================================  =========================  =============================  =======
transmit-done to grant              19 cycles planned, 1 of    unchanged, no stage added; up  3.3,
                                    margin with 4 candidates   to 4 cycles more for a grant   3.8
                                                               that meets a step
done's credit write-back            cycle 9 (table one cycle   cycle 10, measured before the  3.3
                                    early)                     area changes
lone grant's credit write-back      cycle 14 (table one cycle  cycle 13, measured before the  3.3
                                    late)                      area changes
grant's credit write-back behind a  cycle 17, or 18 with the   cycle 17, or 18 with the ring  3.3
done of its class                   ring cycle                 cycle, measured before the
                                                               area changes
stream bank occupancy               47.1 of 94 cycles          47.1 of 94 cycles              3.5
class table occupancy               49.4 of 94 cycles, the     72.9 of 94 cycles (78%), at    3.5
                                    refresh counted at two     most 86.8 with every event on
                                    accesses                   a refresh's second read
gate list occupancy                 26.9 of 94 cycles          26.9 of 94 cycles, and the     3.5
                                                               search in the cycles left
ring access latency                 315.6 of 320 ns            322.9 ns by the table's sum,   3.6
                                                               244.3 ns for its case by the
                                                               issue rules, open
full sweep, every stream word       4,096 cycles               4,096 cycles                   3.5
class refresh, every class word 0   active classes with a      256 cycles, 221 measured in a  3.5
                                    negative credit only       unit simulation
gate list in phase after a late     catch-up at up to 200 ns   825 cycles derived, 509        3.9
enable or a step                    an entry, enable within    measured before the area
                                    2^31 ns                    changes, 2,048 stated
window check at wrap                19-bit need at a done      unchanged, busy_until moved    12.5
                                                               by a step
==================================  =========================  =============================  =======

New widths (section 12) are the 16-bit ``credit_rest``, the 19-bit stamp
time and its 13-bit hold-off, the elapsed time saturating at 8,192 units in
14 bits, the 30-bit sum of ``idle_slope x elapsed + credit_rest``, the
search's 29-bit cycle time and remainder over a 64-bit time since the
anchor, the 64-bit ``anchor_end`` and the 16-bit ``DROP_BURST``.

14.3 Verification
-----------------

Each case that shows a removed rule is a case of the testbench, called at
the end of an existing run, so the bench keeps its twelve runs. Times of
seconds are reached by setting the base time or stepping the time source,
not by simulating them. The cases are given in the table below with their
runs.

==========  ===============================================================
Run         Cases
==========  ===============================================================
credit      idle slopes of 1, 63, 64, 100 and 513 with a class updated every
            50 ns, a class negative for 600 us and for 10 ms, a class
            behind a gate closed for 1 ms, a quiet class at 0 whose next
            frame comes 520 us and 600 us later
order       frames of 16,369 and 16,383 octets at a burst of 1,023, 65
            octets at a burst of 4, a burst lowered under a waiting frame
enable      late enables 10 ms and 3 s after the base time, entry 0
            rewritten before a late enable, a second write of ``PORT_CTRL``
            during a search
gates       steps of 600 us, 10 ms and 3 s forward and 1 ms back in
            traffic, each also checking a stream refill and a class credit
            against the stamp time
reset_core  a frame that arrives before its stream word is written
==========  ===============================================================

Further cases answer survivors of the mutant check and logic that the area
changes left unseen (runs mutants_7 and mutants_8). They check only what the
manual fixes: a step of the time of day back into entry 0 of a first pass
and a list change whose base time comes 128 ns after an entry end of the
old list, while a look-ahead read is in flight (gates); a class that enters
the deficit order at 0 beside a charged class or beside a class at 0, and
bursts lowered under frames waiting in three slots of one port (order); a
late enable of a port of partition 0 (enable).

``make cases-released`` builds the present testbench and reference model on
the RTL of release 1.1 and passes only if each of the 23 failure lines of
these cases appears. Every one of them was seen there. Neighbouring cases
that release 1.1 passes by its nature stay in the bench: 16,368 octets at a
burst of 1,023, 64 octets at a burst of 4, an enable 1 us after the base
time, a second ``CONFIG_CHANGE`` while one is pending and entry 0 rewritten
after its read. The reference model follows the manual of release 1.2 and
covers the last two. The runs of these cases on the RTL of release 1.2 and
on its netlists belong to its closing runs, which are not recorded here yet.

14.4 Targets and area
---------------------

The block's targets and limits do not change. The worst signal slew at the
slow corner comes back to at most that of release 1.0.1, 1.164 ns in the
partition and 1.177 ns at the top (so_part13, so_top7), from 1.182 ns in
the partition after the ECO (so_part15). The cell counts of section 1 and
the layout figures of section 5 are those of release 1.0.1 until the
closing runs of release 1.2 measure them again.

Release 1.2's first RTL missed the partition's die goal: the outline
solved at 52% gave 2,454,295 um2 before any area change and 2,371,573 um2
after a first area pass (run area_r12_1). A second pass (run area_r12_2)
took area out of every unit without a change of behaviour at the ports or
registers:

- the window check reads the close time and sums the needs in its judging
  cycle, and the deficit engine keeps a deficit only for each class with a
  candidate, in entries with order bits (section 12.5)
- one stamp of three cycles earlier from the stamp unit replaces three
  delay lines of the stamp, the ring node reads the register block's
  answer register, the multiplier's first stage is two 16 by 7 products,
  and one phase timer paces the sweeps and the refresh (sections 3.3, 3.5
  and 3.8)
- close times, the next end and the walk's end are held as low bits with
  one carry bit against the current end, and the search uses one 32-bit
  adder in two halves, one cycle more a search (sections 3.9 and 12.4)
- the retiring frame's class comes from the selection, unused pipeline bits
  are gone, and the stream banks are written with a mask that keeps the
  rate field (section 4)

A refresh without its three hold registers saved 189 registers more in the
first pass but let a class go up to 286 cycles without an update, and was
withdrawn (section 3.5). Synthesis of the partition is compared with
release 1.1 in the table below. Every netlist meets timing at synthesis by
the estimate.

======================================  ======  =========  ==========
Partition RTL                           Cells   Registers  Area (um2)
======================================  ======  =========  ==========
release 1.1                             43,641  9,552      1,073,357
release 1.2, before the area changes    52,557  10,799     1,205,611
release 1.2, after the first pass       51,240  10,225     1,171,108
release 1.2, after the second pass      47,956  8,910      1,089,697
release 1.2, after the defect mends     47,755  8,944      1,089,777
release 1.2, window and ring mends      48,350  8,960      1,094,871
the same, synthesized at high effort    47,137  8,960      1,086,090
======================================  ======  =========  ==========

The mends of the done-to-grant loop at a busy-until move and of the ring
node's reset window (sections 2.3 and 3.8) add 16 registers and the spare
of each port's judgement for a done. The partition is synthesized at high
effort, and its scan cells take 930,069 um2 (run area_r12_3). At the
target of 52% the outline is 1,817.28 x 1,194.48 um (2,170,705 um2),
within the goal of 2,180,000 um2, and the strip, with channels of 25 um
and a south band of 11 rows (section 5.2), is 7,560.00 x 1,512.00 um
(11,430,720 um2), within the goal of 11,500,000 um2 (run layout_r12_7).

14.5 Open items
---------------

The points that release 1.2 leaves open are given in the table below.

===============================  ==========================================================
Item                             State
===============================  ==========================================================
mutant draws                     Both draws catch exactly their bar of 26 of 30 (run
                                 mutants_11). The partition's survivors 3, 5, 8 and 17
                                 are shown only by stimulus that the manual does not
                                 allow. The top's survivors 27 and 28 stay undecided by
                                 the sign-off command's analysis, and 3 and 16 change
                                 only what the manual leaves free.
closing and release runs         Closing run 10, on the layouts of run layout_r12_7, gave
                                 ``SIGNOFF PASS`` on both levels, and every own check
                                 passed. No release run or hand-off was made.
ring access latency              The sum of section 3.6 gives 322.9 ns against 320 ns, a
                                 case that release 1.1 had too. The issue rules make the
                                 waits overlap (244.3 ns in that case), but no derivation
                                 covers every memory and mix, and no run measures the
                                 latency. A late access is a fetch with status 0, which the
                                 ring master repeats.
grant at a step                  A grant can come up to 4 cycles after the 19-cycle loop
                                 when its selection meets a step (section 3.8). The bound
                                 is derived, and no case measures it.
search bound                     The 825 cycles of section 3.9 are derived, and 509 cycles
                                 were measured in a simulation of the search before the
                                 area changes. The bench's step cases check that the gates
                                 are closed and in phase, not the bound.
refresh gap                      The 256-cycle bound of the refresh rests on a rate
                                 derivation and unit simulations (worst gap 221 to 229
                                 cycles), which are not kept in the project. No run checks
                                 the bound. A cheaper scheme without hold registers gave up
                                 to 286 cycles and was withdrawn (section 3.5).
===============================  ==========================================================
