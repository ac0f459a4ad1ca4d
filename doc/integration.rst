.. ============================================================================
.. integration.rst
.. Notes for placing Issoire-SHP in a chip
.. ============================================================================

=============================
Issoire-SHP Integration Notes
=============================

Issoire-SHP is the egress stream shaper of a 16-port Gigabit TSN bridge. It
is delivered as one hard macro, ``shp_top``, a 5:1 strip that holds four
hardened partitions and 17 SRAMs and sits between the queue manager on its
north edge and the MAC strip on its south edge. Its ports, registers and
ordering rules are specified in the Issoire-SHP Interface and Register
Manual, and its structure and budgets in the Issoire-SHP Specification,
cited below as the manual and the specification.

At this revision the partition is routed to GDS with ``CANDIDATES`` at 4
(run part_next_1), and the sign-off command's layout and timing checks have
passed on the partition routed from the earlier netlist with ``CANDIDATES``
at 8 (run part_route_2). The top is placed on the partition's views (run
top_place_5) and has no routed run yet. Every figure of the macro below is
marked as measured, with its run, as an estimate, with its basis, or as
pending until the run that measures it.

1. Key figures
==============

The main figures of the macro are given in the table below.

=============================  ========================  ==========================
Figure                         Value                     Status
=============================  ========================  ==========================
die                            7,239 x 1,448 um, 5.00:1  placed top, run
                                                         top_place_5
cells, synthesized             180,946, of which 7,018   synthesis of the present
                               are the top's own         RTL
placed cells, top's own        10,359                    placed top, run
                                                         top_place_5
placed cells, macro            .                         pending, about 69,500 in
                                                         the requirements' estimate
SRAMs                          17                        design
supply                         VDD and VSS, 1.20 V       kit
clk_core insertion delay       at most 4.8 ns            budget, pending
power, sustained workload      .                         pending
static IR drop in the macro    at most 36 mV (3%)        budget, pending
sign-off                       not signed off            pending
=============================  ========================  ==========================

2. Instantiation
================

The macro is instantiated as ``shp_top`` with no parameters. Its ports are
those of the manual, section 2.1, and their edges are given in the
specification, section 5.3: the queue-manager pins at the middle of the
north edge, the ``mac_done`` pins at the middle of the south edge, the
``mac_gate`` bits of each group of four ports below the partition that
serves them, the clocks, resets, ``tod_ns``, ``ring_in`` and scan inputs on
the west edge, and ``ring_out`` and the scan outputs on the east edge.

The macro uses Metal1 to TopMetal1 for signals and TopMetal2 for its supply
straps, so the chip routes nothing across it. The straps run east to west,
and the chip's grid joins them at both ends, on the west and east edges,
which is where the macro's drop analysis feeds them. In
functional operation ``scan_en``, ``scan_mode`` and ``scan_in`` are tied to
0, and ``scan_out`` is left open.

3. Clocks and resets
====================

The macro takes three clocks on its west edge. They are asynchronous to each
other, and the macro needs no phase relation between them. Their frequencies
are given in the table below.

===========  ==============  =========  ========================================
Clock        Function mode   Shift      Interfaces timed on it
===========  ==============  =========  ========================================
clk_core     140 MHz         20 MHz     queue manager, MACs
clk_ptp      125 MHz         20 MHz     tod_ns
clk_ring     25 MHz          20 MHz     register ring
===========  ==============  =========  ========================================

The port budgets count from the mean clock arrival at the macro's port
registers. The chip balances its ``clk_core`` tree to that arrival, which
the Liberty view of each corner gives as the insertion delay of the macro.
The budget for it is 4.8 ns at the slow corner.

The three resets are active low and asynchronous. Each must be held low for
at least 160 ns with all three clocks running (specification, section 2.4).
The queue manager and the MACs must be reset with ``rst_core_n``. After
``rst_core_n`` rises, the macro clears all its memories and takes its first
descriptor within 270 cycles (manual, section 8). The clear sets every
stream word, class word and gate list to zero, so software writes the
configuration again after every core reset.

4. Register ring
================

The register ring enters on the west edge and leaves on the east edge. It
passes seven registers: an input register, one in each of the five ring
nodes (the top's node and those of partitions 0 to 3) and an output
register. A word therefore leaves ``ring_out`` 7 clk_ring cycles after it
enters ``ring_in``.

A packet is addressed by hop, the number of nodes that it passes before the
one that takes it (manual, section 7.1). Within the macro the top's node is
hop 0 and partition k is hop k+1. When other nodes of the chip's ring stand
ahead of the macro, their number is added, so a packet for partition k of a
macro behind n nodes carries hop n + k + 1. The hop field has 3 bits, so a
ring that holds this macro has room for three more nodes. The address maps
of the top and the partitions are in the manual, sections 7.3 and 7.4.

5. Port timing budgets
======================

The table below gives what the chip must meet at the macro's pins, counted
from the mean clock arrival at the port registers. An input must arrive no
earlier than 0 ns and no later than the given delay after that clock edge.
For an output the chip's own path, from the pin to its capturing register
and including its setup, must fit in the given delay, and the chip meets
the hold of that path by itself. The macro's own timing drives each input
with a ``sg13g2_buf_4`` and loads each output with 20 fF, and its Liberty
views leave that driver out (section 7). The derivation is in the
specification, section 10.1.

=====================================  ========  ============  =============
Ports                                  Clock     Input (ns)    Output (ns)
=====================================  ========  ============  =============
qm_desc_*, qm_grant_*                  clk_core  2.9           2.9
mac_done_*, mac_gate                   clk_core  3.2           3.2
tod_ns                                 clk_ptp   4.0           .
ring_in_*, ring_out_*                  clk_ring  18.0          18.0
scan_* (shift mode, 50 ns period)      all       20.0          20.0
=====================================  ========  ============  =============

6. Obligations of the neighbours
================================

The block's function holds only if its neighbours keep the rules below, which
the manual states.

================  ==========================================================  ===========
Neighbour         Rule                                                        Manual
================  ==========================================================  ===========
queue manager     Keep at most CANDIDATES ungranted descriptors per port,     3.1
                  counting each until the grant that names it. CANDIDATES
                  is read in CAPS.
queue manager     Send tags 0 to 6 only. Tag 7 marks a discard.               3.1
queue manager     Free the descriptor named by a discard grant (tag 7)        3.2
                  without sending its frame.
queue manager     Hand every frame grant's frame to the port's MAC, so that   5.3
and MACs          it starts on an idle wire within GRANT_LEAD of the window
                  check, cycles with qm_grant_ready low included.
MACs              Report at most one transmit-done per cycle on the common    4.1
                  bus, for each port in the order of its grants, with the
                  frame's length.
MACs              Hold one granted frame behind the frame on the wire, so     4.1, 4.3
                  that a port can be granted every 94 cycles. That interval
                  holds when each port's report takes the same place in
                  every in-phase burst on the shared bus.
queue manager     Reset with rst_core_n. After it, hold no ungranted          8
and MACs          descriptor and report no done for a frame granted before.
PTP timer         Drive tod_ns in nanoseconds on clk_ptp, never decreasing    9
                  while rst_ptp_n is high.
ring master       Send packets of six words with at least one idle cycle      7.1
                  between them, repeat an access refused with status 0, and
                  discard a fragment of fewer than six words.
software          Set each class's MAX_LENGTH no longer than its shortest     3.1, 6
                  open window, and set GATE_ENABLE only after the port's
                  list is written.
software          Write the administrative list before CONFIG_CHANGE, and     6
                  keep every gate of the port closed for the longest
                  frame's wire time before ADMIN_BASE_TIME.
================  ==========================================================  ===========

The block takes at most 16 cycles (114 ns) from its window check to
``qm_grant_valid``. That counts the grant bus register of partitions 0 and
3, the wait in the partition's grant register, which passes one grant every
two cycles, and one round of arbitration (specification, section 3.3). The
lag of ``time_ns`` behind ``tod_ns`` varies by up to 39 ns (specification,
section 3.7), and that comes off the same allowance. With ``GRANT_LEAD`` at
its reset value of 256 ns, the queue manager and the MAC therefore have
about 100 ns from ``qm_grant_valid`` to the first bit on an idle wire. A
larger ``GRANT_LEAD`` gives them more time and costs each window the same
amount at its end.

7. Hand-off views
=================

The layout flow builds the partition's views, which the top reads, and the
macro's views are written the same way once the top is routed. They are
written from the graded cell and SRAM views, so they include the 8% delay
grade of the specification, section 9. Each corner's Liberty view comes
from a session of its own, on the routed database with its extracted
parasitics and the functional constraints read with propagated clocks,
because with several corners loaded in one session every view took the
slow corner's clock-to-output. The constraints are read without their
``set_driving_cell`` line, so no driver delay counts into the arcs, and the
chip times its own drivers into the pins. The LEF abstract is written in
the slow corner's session. The views and their state are given in the
table below. The partition's are those of the routed 43,482-cell netlist
(runs part_route_2 and part_next_1).

=========  ==================================================  =========  ========
View       Content                                             Partition  Macro
=========  ==================================================  =========  ========
GDS        merged layout with the kit's cells and SRAMs, and   built      pending
           in the macro the partitions' layouts
LEF        abstract: outline, pins and obstructions            built      pending
Liberty    one per corner, slow_1p08V_125C, typ_1p20V_25C      built      pending
           and fast_1p32V_m40C
netlist    Verilog netlist of the routed level                 built      pending
SPEF       parasitics of the routed level, from the flow's     built      pending
           own extraction rules
SDC        constraints of the func and shift modes at the      written    pending
           level's ports
=========  ==================================================  =========  ========

The constraint files of the repository take the port budgets from the mean
clock arrival at the port registers through a procedure of the sign-off
command. An SDC for the chip, with that arrival written as a number for
each corner, has still to be written. The fast corner's SRAM arcs come from
the kit's views at -55 C, the only fast SRAM views that the kit has.
