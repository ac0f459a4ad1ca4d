.. ============================================================================
.. design_review.rst
.. Findings of the plan reviews and their cover
.. ============================================================================

=========================
Issoire-SHP Design Review
=========================

The plan of Issoire-SHP was reviewed before design work, against the
requirements alone, by working concrete cases through it and recomputing its
budgets. The findings R1 to R11 came from that review. A second review of the
revised plan added the cases S1 to S6. A review of the first whole layout
of both levels added the findings L1 to L4, and the verification of
release 1.0.1 added the finding V1. A review of the plan for area and power
recovery found the fault A1 in the released partition, which release 1.1
removes. The reviews of release 1.2 are kept in section 2. Every finding of
section 1 has a fix in the
Issoire-SHP Specification, the Issoire-SHP Interface and Register Manual
(cited below as the specification and the manual), the layout flow, the
reference model (V1) or the ECO of release 1.1 (A1).

1. Findings
===========

The table below gives each finding with its failing case, its severity, the
fix and the run that covers it. A testbench run is named by its test (for
example +test=credit is the run credit), and a layout or check run by its run
record. The sign-off command's bench check ran the twelve testbench runs on
the RTL and all of them passed, with a worst transmit-done to grant time of
13 cycles and a worst grant interval of 94 cycles. The layout covers give the
figure of the run record named.

====  ========  ==================================  ==================================  ====================
ID    Severity  Failing case                        Fix                                 Covered by
====  ========  ==================================  ==================================  ====================
R1    high      Port 0 holds 8 candidates of a      Credit flow control with at most    isolation, passed
                100 Mb/s stream, and a ninth        CANDIDATES ungranted descriptors
                descriptor for it waits with        per port. qm_desc_ready is low
                qm_desc_ready low for up to         only in reset and clear. A
                120 us while the other 15 ports     descriptor for a full port or over
                drain. A frame longer than every    its class's MAX_LENGTH is dropped
                window of its class holds the bus   and counted (manual, section 3.1).
                for ever.
R2    high      A 64-octet frame of a stream is     Only the oldest slot of a stream    order, passed
                granted before an earlier           is eligible, and a stream with a
                1,500-octet frame of the same       debit in flight is not. The
                stream. Two 1,500-octet frames      write-back recomputes the head's
                both pass on a bucket bit set       bucket bit, and a stale sweep
                before the first debit, 3,000       result is discarded (manual,
                octets against a 1,522-octet        sections 3.2 and 7.2).
                burst.
R3    high      With one frame outstanding a port   Two frame grants outstanding per    workload (interval
                is granted at most every 109        port, debit at grant by the         94 of 94 cycles),
                cycles, against 94. With two, a     descriptor's length, the done       window, passed
                short frame checked against         retiring the oldest frame, and the
                time_ns starts behind a queued      window judged from the port's
                12.3 us frame and runs into the     busy-until time (manual, section
                closed gate.                        5.3).
R4    high      A 10 Mb/s stream sends one frame    The sweep refills and writes back   idle, passed
                a millisecond. With a 16-bit        every stream word within 4,096
                elapsed time and a sweep over       cycles, the elapsed time covers
                candidates only, its refill wraps   524 us, and the level keeps 5
                or clamps and it gets about half    fraction bits (specification,
                its rate.                           section 3.5).
R5    high      Ports 0 to 3 report in cycles 0     The slopes are held per             workload (done to
                to 3. Two class-table reads and a   outstanding frame, so a done costs  grant 13 of 19
                write per report need 12 accesses   one read and one write. The grant   cycles), passed
                in 10 cycles, and the fourth        needs no memory read, and the loop
                grant comes at cycle 20.            is planned at 9 cycles with up to
                                                    3 of arbitration (specification,
                                                    sections 3.3 and 3.4).
R6    medium    Under strict priority a sweep       One cycle in 16 of every memory is  workload (ring
                that always has work locks ring     kept for the ring. The worst ring   writes under load),
                writes out of the stream banks,     access takes 315.6 ns of the        ringmap, passed
                the class table and the gate list.  320 ns allowed (specification,
                                                    section 3.6).
R7    medium    Sixteen reports in 16 cycles need   One pending update per port,        workload (counters
                64 accesses of the counter          drained within 66 cycles, before    over the ring),
                memory, and with one request        the port's next report              passed
                register 12 counts are lost.        (specification, section 3.4).
R8    medium    Sign-off holds register clock       0.2 ns at the slow corner on every  own_checks_2, clock
                pins to 150 ps at the typical       register and SRAM clock pin,        slew passes on both
                corner. A leaf built to 0.6 ns      0.6 ns on every clock net, and a    routed levels at
                reads about 0.39 ns there, and a    buffer after each clock gate that   every corner and mode
                clock gate into 8 scan flip-flops   drives more than four flip-flops
                about 0.19 ns.                      (specification, section 6.1).
R9    medium    After reset the gate engine reads   A gate enable per port, reset to 0  xprop_1 on the RTL
                an operational list that was        with every gate open, and a clear   and placed top,
                never written, so mac_gate is       of all 17 SRAMs in 256 cycles       ringmap and
                unknown. Stream, class and          after the core reset, with          reset_core, passed
                counter words are read before       qm_desc_ready low (specification,
                they are written.                   section 2.5).
R10   medium    Each partition clock pin is about   Insertion and skew of 2.0 ns and    own_checks_2,
                4.4 mm of balanced path from the    0.25 ns in the partition and        partition 1.979 and
                west pin, 3.4 to 3.7 ns of stock    2.8 ns and 0.25 ns in the top, a    0.228 ns, top 2.338
                tree, and the partition adds 1.8    trunk built by script, and the      and 0.153 ns, flat
                to 2.0 ns, over the 5.1 ns          top's registers clocked with the    4.142 and 0.287 ns
                target. Balancing the top's         partition's latency                 pass
                registers to the partition pins     (specification, section 6.1).
                gives 1.8 ns of flat skew.
R11   medium    The turned stream banks' Metal4     TopMetal1 straps cross each pin     part_pdn_1, sram
                supply pins run parallel to the     band of a turned bank and join it   supply check passes
                Metal5 stripes, which reach them    by stacked vias, and a script       on the routed
                only by chance.                     checks all three supply pins of     partition (4 SRAMs)
                                                    every SRAM (specification,          and top (1 SRAM)
                                                    section 7).
S1    high      A class's credit falls below zero   A refresh visits every active       credit, passed
                with its last frame, and no grant   class with a negative credit at
                or done of the class follows.       least once in 256 cycles (manual,
                Credit is updated only then, so     section 5.2).
                the class never becomes eligible
                and its candidates stay for ever.
S2    high      A descriptor over MAX_LENGTH is     The descriptor is kept as a         isolation, passed
                dropped at arrival and never        discard and returned in stream
                granted, so the queue manager       order as a discard grant with tag
                counts it as ungranted for ever.    7, which frees the place and
                After CANDIDATES such drops the     changes no bucket, credit, deficit
                port takes no descriptor.           or outstanding count (manual,
                                                    sections 3.1 and 3.2).
S3    high      Two grants of one class a few       The class is ineligible while a     credit, passed
                cycles apart both pass on the       frame grant's credit update is in
                credit from before the first        flight, and updates of one word
                debit, and the second update        are carried out in order (manual,
                reads the word before the first     sections 3.2, 5.2 and 7.2).
                is written, so one debit is lost.
S4    high      The window check ignored the        The start is taken as the later of  window, passed
                present time and the grant delay.   busy_until and time_ns plus
                On an idle wire busy-until lies     GRANT_LEAD, and busy-until is
                in the past, and a frame granted    corrected at each done (manual,
                just before a gate closes starts    section 5.3).
                later and runs past the close.
S5    high      After a core reset alone the        The queue manager and the MACs      reset_core, passed
                block holds no candidates or        are reset with rst_core_n, and no
                outstanding frames, while the       done is reported for a frame
                queue manager still counts          granted before the reset (manual,
                ungranted descriptors and the       section 8).
                MACs still report old frames.
S6    medium    A port has two frames of            The configuration read at each      credit, passed
                different classes outstanding,      frame grant is held in a
                and the done of the first updates   two-entry queue per port and used
                the credit with the slopes of the   by the done that retires that
                class granted last.                 frame (manual, section 5.2).
L1    medium    The partition outline was solved    The north band's channel is one     part_outline_2 and
                from a strip whose north band held  setting that both floorplans read,  so_top5, die
                only the counter memory and its     and the partition is solved with    11.37 mm2 (goal
                halos, while the top builds a       it (specification, section 5.1).    11.5), partition
                channel of 110 um under it. The                                         2.16 mm2 (goal
                die came out at 12.13 mm2 with                                          2.18), floorplan
                384 um of empty rows at each end.                                       check passes
L2    medium    Partition setup slack fell to       The flow's extra hold margin at     part_timing_1 and
                +0.062 ns and flat setup to         SRAM clock pins is 0.05 ns, which   so_part11,
                +0.005 ns. Two or three hold        leaves one delay cell where one     partition +0.267 ns,
                delay cells (1.0 to 1.9 ns at the   covers the SRAM's hold time.        flat +0.125 ns
                slow corner) stood before each of
                26 of the 29 worst SRAM data
                inputs.
L3    medium    A partition tree of 8x and 16x      The tree uses 4x, 8x and 16x        part_clock_power_1
                buffers alone kept skew within      buffers with 4x leaves, so no 2x    and so_part11, own
                0.25 ns but cost 6.3 mW, 16% of     chain forms behind a clock gate     skew 0.235 ns and
                the partition.                      (specification, section 6.1).       insertion 1.831 ns
L4    low       The partition's timing views were   Each corner's view is written in a  part_views_1, top
                written from the nominal            session of its own from that        slack unchanged,
                extraction at every corner, while   corner's scaled extraction.         clock path +47 ps
                sign-off and the own checks scale                                       slow and -21 ps
                capacitance by 1.12 and 0.88.                                           fast
V1    medium    Port 7 takes a list change while    The model keeps the pending change  enable, passed
                disabled and is enabled 9.4 us      apart from its phases, and an       (model_enable_1)
                before ADMIN_BASE_TIME. The RTL     enable with a change pending
                keeps every gate closed until the   closes every gate until the base
                base time, as the manual gives,     time. The manual states what an
                while the reference model started   enable does in each state of a
                the new list at the enable. No run  change, and a disable and enable
                reached the case, so the bench      before the base time (manual,
                could not judge it.                 section 6).
A1    high      At a transmit-done the window       Release 1.1, a functional ECO on    window, passed on
                judgement adds the candidate's      the routed partition of release     the patched RTL
                wire time to that of the frame      1.0.1: the need and its compare     and both of its
                behind the retired one in 18 bits.  take 19 bits (specification,        netlists; failed
                Two frames of 16,368 octets need    sections 12.5 and 13). Every        on the release
                262,428 ns and the sum wraps to     other width of both levels is       1.0.1 RTL
                284 ns, so a candidate whose gate   derived in the specification,       (window_longest_1)
                closes 140 us after the done is     section 12.
                granted and runs past the close
                (manual, section 5.3).
====  ========  ==================================  ==================================  ====================

Every cover in the table has been run. In the closing runs so_part13 and
so_top7 of release 1.0.1 the sign-off command ran every testbench run on
the RTL and on the synthesized and routed netlists of both levels, and the
own checks of run own_checks_7 judged the clock trees, the clock wiring and
flat timing of the routed layouts.

The testbench runs are described in the verification plan of the
specification, section 11.1.

2. Release 1.2
==============

The plan for release 1.2, which removes the manual's rules of use, was
reviewed against the requirements, the plan and the specification, manual
and RTL of release 1.1. Its findings U1 to U5 changed the plan. The
release 1.2 parts of the specification and the manual were then reviewed
on their own, by working cases through the texts without the RTL. That
review gave the findings C1 to C11 below, which are not those of section 1.
Each of them is answered by a rule of the RTL that the documents now state,
except C2, whose budget stays open.

The table below gives each finding with its failing case, its severity, the
fix or the reason for none, and the test that covers it. U1 to U5 are
covered by testbench cases that fail on the RTL of release 1.1, as
``make cases-released`` showed. Their runs on the RTL of release 1.2 belong
to its closing runs and are not recorded here yet.

The area changes that followed (specification, section 14.4) keep the
behaviour at the ports and registers. Those of the second area pass move
registers and a stage that the specification names: the window check's
close-time stage, the deficit engine's entries, the stamp delay lines, the
ring node's answer register, the multiplier's first stage, the phase
timer, the close-time and end encodings and the search's adder. They were
reviewed once against the requirements, the specification and the manual
by working cases through the texts and the RTL, with lockstep simulations
of the old and new deficit and gate engines (about 380,000 deficit checks
at ``CANDIDATES`` 4 to 12, and about 100 million gate-engine compares across
the 2^24, 2^27 and 2^32 ns boundaries and steps of the time of day) and a
proof that the new entry-0 test equals the old one. That review gave
finding A1. A cheaper refresh that the first area pass tried did not meet
the manual's 256-cycle bound and was withdrawn (specification,
section 3.5).

====  ========  ==================================  ==================================  ====================
ID    Severity  Failing case                        Fix                                 Covered by
====  ========  ==================================  ==================================  ====================
U1    high      A class of idle_slope 1,024 goes    The refresh visits all 32 classes   credit, quiet class
                quiet at -100 octets and is         in a plain round robin, whatever    at 0 with frames 520
                refreshed to 0. A 64-octet frame    their credit or activity, and       us and 600 us later
                600 us later finds its elapsed      writes an inactive class with a
                time wrapped, and the class holds   credit of 0 or more back at 0
                +407.5 octets after the frame       (manual, section 5.2,
                (1,416 at 520 us) where the shaper  specification, section 3.5).
                gives -84.
U2    medium    The kept part added in a stage of   The kept part enters the            credit, idle slopes
                its own after the multiplier moves  multiplier's first stage as a       1 to 513, and the
                every credit write-back one cycle   further row, and no stage is added  measured cycles of
                later, the ring access to about     (specification, section 3.3).       specification
                330 ns and the grant behind a done                                      section 3.3
                to the loop's last cycle.
U3    medium    A port enabled 3 s after its base   A change request or a disable ends  enable, second
                time searches, and a change         the port's search, and the write    PORT_CTRL write
                request for a list whose base time  acts as if no search had run        during a search
                has passed lands 39 cycles later.   (manual, section 6).
                The new list's entry 0 is then
                overwritten with the old list's
                entry and end.
U4    medium    Entry 0 of 100 us is rewritten to   The first pass keeps the interval   enable, entry 0
                50 us after its read. At base + 10  of entry 0 read at the request,     rewritten before a
                ms a remainder of the whole time    and the remainder is taken of the   late enable
                by the cycle time puts entry 0 in   time since its end (manual,
                force where entry 1 is.             section 6, specification, section
                                                    3.9).
U5    medium    A PTP reset held for 600 us wraps   Stamp time with elapsed times       gates, steps of 600
                the next elapsed times, one held    saturating at 65,536 ns, a search   us, 10 ms and 3 s
                for 10 ms walks about 9,766         of every enabled list at a step,    forward and 1 ms
                entries at up to 200 ns each, and   and busy_until moved by the step    back in traffic
                one held for 3 s gives the 32-bit   (manual, section 9, specification,
                end compares the wrong sign. A      section 3.8).
                step of the time of day does the
                same.
C1    high      A refresh's write-back, fixed six   A refresh's result is held and      none yet
                cycles after its read and first in  written only in a free cycle, and
                priority, takes the read of a       a refresh yields every cycle that
                grant behind a done and moves its   a grant, a done or the ring wants
                write-back past cycle 19, and can   (manual, section 7.2,
                take the reserved ring cycle.       specification, section 3.5). The
                                                    credit unit with the refresh off
                                                    gave the same cycles in
                                                    simulation.
C2    high      A ring read that arrives after a    The refresh case cannot occur,      none yet
                done's read waits for the grant     since a ring access waits only for
                behind it and then for the          grant and done writes. An event
                reserved cycle, 337 ns, and 373 ns  that reaches a word after a ring
                behind a dropped refresh.           access goes behind it. The budget
                                                    derived again from the measured
                                                    cycles sums to 322.9 ns, or 244.3
                                                    ns for its case by the issue
                                                    rules, and stays open
                                                    (specification, sections 3.6 and
                                                    14.5).
C3    medium    A refresh reads a class word while  A refresh is not started on a       none yet
                a grant's write-back of it is       class with a grant or done write
                pending and writes back a credit    in flight, and a grant, done or
                without the debit. A ring write of  ring write on the word drops a
                word 0 during a refresh is written  refresh in flight (manual, section
                over.                               7.2).
C4    medium    With the PTP reset held past the    time_ns is not cleared by a core    none yet
                core reset, lists and frames start  reset. The partition takes it in
                on the reset time, and the first    the first cycle after release,
                time update, which is not a step,   during the memory clear, and that
                leaves entry 0 held for 1.29 s.     first update is a step for the
                                                    lists and busy-until times
                                                    (manual, section 8, specification,
                                                    section 3.8).
C5    medium    After a step far back, first_end    While first_end lies 2^30 ns or     none yet
                lies 3 s ahead and the close times  more ahead the port keeps every
                of the classes open in entry 0      gate closed and is searched again,
                read as passed, so they show an     and entry 0 is loaded only once it
                open gate and are never             comes nearer (manual, sections 6
                gate-eligible for 0.85 s.           and 9, specification, section
                                                    3.9).
C6    medium    A done or grant that loads          The move comes 2 cycles after the   none yet
                busy_until in the cycles around     new time. A done in those cycles
                the step's move leaves the port     counts from the new time and is
                idle during its frame, or busy for  not moved, a grant in flight takes
                1.29 s.                             its start from the moved value,
                                                    and selections under way are made
                                                    again, 4 cycles later (manual,
                                                    section 9, specification, section
                                                    3.8).
C7    medium    A ring write to an interval         The entry found ends after T by at  none yet
                between the search's two reads of   most its own interval, and a walk
                the list makes the walk pass entry  that finds no entry runs the
                N-1 without a find.                 search again (manual, section 6,
                                                    specification, section 3.9).
C8    medium    A change made while a search of     A list start ends any search of     gates, list changes
                the old list is queued or running   the old list, and the new list      passed by a step
                has no stated list, and a change    starts by the change rules, with a
                made during the reads mixes the     search if its entry 0 has ended
                two lists.                          (manual, section 6).
C9    medium    A candidate whose burst was         A candidate leaves by either a      order, lowered burst
                lowered gets a frame grant and      frame grant or a discard grant.     (the discard, not
                then a discard grant, which frees   The mark applies to the head at     the race)
                the stream's next descriptor.       the read, with its own length
                                                    (manual, section 3.1,
                                                    specification, section 3.10).
C10   medium    A servo's correction of -8 ns       A change back of up to 1,024 ns is  idle, refill across
                every 125 ms counts as a full       no step and leaves the stamp where  a 27 us step
                step, accrues 65,536 ns for every   it is. A forward step moves the     (forward part). None
                class and stream and closes every   stamp by itself, up to 65,536 ns    yet for a change
                enabled gate for up to 14.6 us.     (manual, section 9, specification,  back
                                                    section 3.8).
C11   low       A PORT_CTRL write that reaches the  The order is free in that cycle,    none yet
                port in the cycle in which its      and both outcomes are stated
                search loads the entry has two      (manual, section 6).
                outcomes, neither stated.
A1    medium    Port 1 holds classes 2 and 4 at     No change of the RTL: no design     none yet
                deficits of -5,234 and -10,779 and  can count a class before its
                a class 4 frame of 6,879 octets is  answer. The manual states a window
                granted in cycle t. The first       of 32 core cycles around the grant
                descriptor of class 3 was accepted  in which a new class may or may
                11 cycles before t and its class    not count (section 5.4). The
                answer returns in t+4, when the     answer comes about 15 cycles
                refill test runs. The test sees     after acceptance and the test 2 to
                only negative classes and refills   about 30 cycles after the grant,
                both, where the manual's "no class  derived by reading, not measured.
                with a candidate" counts class 3.
                Release 1.2's first area pass ran
                the test 2 cycles later and did
                not refill.
====  ========  ==================================  ==================================  ====================
