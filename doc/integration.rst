.. ============================================================================
.. integration.rst
.. Placing the Issoire-SHP macro in a chip
.. ============================================================================

=============================
Issoire-SHP Integration Notes
=============================

Issoire-SHP is the egress stream shaper of a 16-port Gigabit TSN bridge on
IHP SG13G2. It is delivered as one hard macro, ``shp_top``, a strip five
times as long as it is high, which holds four hardened partitions
(``u_part0`` to ``u_part3``, west to east) and 17 single-port SRAMs. The
queue manager lies along its north edge and the MAC strip along its south
edge. The macro runs ``clk_core`` at 140 MHz and is instantiated without
parameters. What is seen at its ports and registers is specified in the
Issoire-SHP Interface and Register Manual, cited below as the manual.

The macro is signed off and released as Issoire-SHP 1.0 (commit 7414b0f).
Both levels gave SIGNOFF PASS in the closing ``make signoff`` at commit
76850c9 (runs so_part12 and so_top6), every own check of that run passed
(run own_checks_6), and ``signoff run --release`` passed on both levels of
that build (run release_3). The views of section 7 are the ones that
``make handoff`` wrote from that build.

Release 1.0.1 (commit 2d05aba) changes only the reference model, the
testbench and documents. Its closing ``make signoff`` rebuilt both levels
with routed DEF and merged GDS files byte for byte those of release 1.0 and
gave SIGNOFF PASS again (runs so_part13 and so_top7, own checks
own_checks_7, release runs release_4), so every figure and view in these
notes holds for both releases.

Release 1.1 (commit 6cad032) removes a fault of the partition's window
judgement (Issoire-SHP Specification, section 13) by a functional ECO on
the routed partition of release 1.0.1. For integration nothing changes:
the macro's outline, pins, pin order, power pins, clock tree, ports,
register map and every rule of section 6 stay as they were, and the top's
layout is that of release 1.0.1 byte for byte. Inside each partition the
window judgement at a transmit-done now holds for every pair of frame
lengths, 1,663 more cells are placed, and the worst setup slack inside the
partition is 0.127 ns at the slow corner (0.267 ns before). The GDS, the
partition's netlist and parasitics, and the Liberty views of both levels
are new; the LEF views keep every pin and shape, and the partition's LEF
changes only the antenna areas of the port nets that the ECO rerouted.
Release 1.1 was signed off in its closing ``make signoff`` (runs so_part15
and so_top9, own checks own_checks_9, release runs release_6), and the
figures below hold for it unless a row names release 1.0.1's runs, whose
figures do not depend on the partition's inside. Release 1.1 added three
rules of use for software that the audit of arithmetic widths found in
the manual's credit and bucket rules.

Release 1.2 is a new revision of the partition's RTL, built and signed off
from scratch, which holds the change of release 1.1. It removes every rule
of use that exists only because of a limit of the design: the floor of the
credit accrual, the wrap of a class's elapsed time, frames that no bucket
can pass, and the limit on a late enable of a gate list. It also gives the
outcome of a step of the time of day. The ports, pins, clocks and every
budget of these notes stay as they are. For software, class word 0 gains a
field, ``DROPS`` gains a counter and the block discards two more kinds of
frame (section 6.5). Until the closing runs of release 1.2 measure them,
the layout figures below are those of the runs that they name. These
figures can change. At 52% utilization the partition of
release 1.2 needed a die of 2,454,295 um2 before its area changes, against
the goal of 2,180,000 um2, and after them its cells still take 7.5% more
area than release 1.1's (specification, section 14.4). The partition's die,
and with it the top's die and pin positions, will be known only when the
outline is solved again.

Every figure that depends on the layout (outline, pin positions, clock
insertion and skew, power, drop, strap currents and chain lengths) stands in
the subsection Layout figures at the end of its section, with the run that
gave it. Unless a row names another run, the figures come from the closing
run at commit 76850c9, which rebuilt both levels from a clean checkout and
an empty build folder, and judged them in the sign-off runs so_part12
(partition) and so_top6 (top) and in the own-check run own_checks_6.
The other sections hold only what follows from the design and the flow's
settings.

1. Outline and pins
===================

1.1 Outline
-----------

The four partitions stand in one row, all R0, with plain channels of 21 um
between them. Below the row lies a south band of ten rows (37.8 um) that
holds the ``mac_gate`` and ``mac_done`` registers, and above it a north band
that holds the queue-manager logic and the counter memory with a channel of
110 um below the memory. The west end holds the time-of-day capture, the
reset synchronizers and the top's ring node, and the east end the ring
output register. Both levels keep their rows 4.32 um from the west and east
edges and 7.56 um from the north and south edges.

1.2 Pins
--------

Every signal pin lies on the die edge and is 0.72 um deep and 0.20 um wide.
Pins on the west and east edges are on Metal3, those on the north and south
edges on Metal4, and pins stand at least 0.96 um apart. The budget of a
port is the delay outside the macro, counted from the mean clock arrival at
the macro's port registers. An input must arrive no earlier than 0 ns and no
later than its budget after that edge. For an output, the chip's path from
the pin to its capturing register, setup included, must fit in the budget,
and the chip meets the hold of that path by itself. The macro was timed with
every input driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.
The pin groups are given in the table below.

=============  =======================================  =========================  ======  =========  ==========
Group          Ports                                    Edge and place             Pins    Clock      Budget, ns
                                                                                                      in / out
=============  =======================================  =========================  ======  =========  ==========
queue manager  ``qm_desc_valid``, ``qm_desc_data``,     north, within 150 um of    46      clk_core   2.9 / 2.9
               ``qm_desc_ready``, ``qm_grant_valid``,   the middle
               ``qm_grant_data``, ``qm_grant_ready``
transmit-done  ``mac_done_valid``, ``mac_done_port``,   south, within 60 um of     19      clk_core   3.2 / .
               ``mac_done_len``                         the middle
gate state     ``mac_gate[32k+31:32k]``                 south, below partition k,  4 x 32  clk_core   . / 3.2
                                                        20 um in from its ends,
                                                        and 80 um clear of the
                                                        middle below partitions
                                                        1 and 2
time of day    ``tod_ns``                               west                       64      clk_ptp    4.0 / .
ring input     ``ring_in_valid``, ``ring_in_data``      west                       17      clk_ring   18.0 / .
ring output    ``ring_out_valid``, ``ring_out_data``    east                       17      clk_ring   . / 18.0
clocks         ``clk_core``, ``clk_ptp``, ``clk_ring``  west                       3       .          .
resets         ``rst_core_n``, ``rst_ptp_n``,           west                       3       async      .
               ``rst_ring_n``
scan control   ``scan_en``, ``scan_mode``               west                       2       static     .
scan data      ``scan_in[8:0]``, ``scan_out[8]``        west                       10      own chain  40% of the
                                                                                                      period
scan data      ``scan_out[7:0]``                        east                       8       own chain  40% of the
                                                                                                      period
=============  =======================================  =========================  ======  =========  ==========

The budgets are the same in the ``func`` and ``shift`` modes. The scan data
budget is 40% of the chain's clock period in both modes, which is 20 ns in
shift at 20 MHz. Chains 0 to 6 run on ``clk_core``, chain 7 on ``clk_ring``
and chain 8 on ``clk_ptp`` (section 5). The resets need no timing at the
pins, because each level synchronizes them (section 4).

1.3 Keep-outs and layers
------------------------

The macro's abstract obstructs Metal1 to TopMetal2 over the whole outline,
so the chip places nothing inside it and routes nothing across it. The block
therefore leaves no layer to the chip over its outline. The chip reaches the
signal pins from outside the edge on the pin's layer, and the supply through
the TopMetal2 straps (section 3). The use of each layer inside the macro is
given in the table below.

==============  ================================================================
Layer           Use inside the macro
==============  ================================================================
Metal1          cell rails and cell pins of both levels
Metal2, Metal3  signals of both levels
Metal4          signals and clock trunks of both levels, SRAM supply pins
Metal5          signals and clock trunks of both levels, supply stripes of the
                partitions and of the SRAM grids
TopMetal1       signals and clock trunks of the top, supply straps of both
                levels, which are the partitions' power pins
TopMetal2       supply straps of the top only, which are the macro's power pins
==============  ================================================================

The SRAMs block Metal1 to Metal4 over their area, and each has a halo of
15 um that holds no cell. The channels between the partitions hold only
repeaters of nets that cross the strip.

1.4 Layout figures
------------------

The outline and the pin positions are given in the table below. Positions
are pin centres, measured from the south-west corner of the die, as read
from the macro's abstract.

=====================================  ===========================================  =========
Figure                                 Value                                        Run
=====================================  ===========================================  =========
die                                    7,541.28 x 1,508.22 um, 5.00:1               so_top6
die area                               11,373,909 um2                               so_top6
partition die                          1,808.64 x 1,194.48 um                       so_part12
partition die area                     2,160,384 um2                                so_part12
queue-manager pins, north              x 3,871.68 to 3,920.64 um                    so_top6
transmit-done pins, south              x 3,711.36 to 3,830.40 um                    so_top6
``mac_gate[31:0]``, south              x 415.68 to 1,482.24 um                      so_top6
``mac_gate[63:32]``, south             x 2,264.64 to 3,330.24 um                    so_top6
``mac_gate[95:64]``, south             x 4,123.20 to 5,235.84 um                    so_top6
``mac_gate[127:96]``, south            x 5,917.44 to 6,984.00 um                    so_top6
clocks, resets, ``tod_ns`` and         y 1,155.84 to 1,352.40 um                    so_top6
``ring_in``, west
ring output pins, east                 y 1,240.26 to 1,262.94 um                    so_top6
``scan_in[8:0]`` and ``scan_en``,      y 1.68 to 50.82 um                           so_top6
west
``scan_mode``, west                    y 561.12 um                                  so_top6
``scan_out[7:0]``, east                y 1,377.60 to 1,386.42 um                    so_top6
``scan_out[8]``, west                  y 1,382.64 um                                so_top6
=====================================  ===========================================  =========

2. Clocks
=========

2.1 Clock pins
--------------

Three clocks enter on the west edge. They are asynchronous to each other in
both modes, and the macro needs no phase relation between them. They are
given in the table below, with the sign-off uncertainty of every mode.

========  ============  ================  ======  ==============  ======================
Clock     Pin           Function mode     Shift   Uncertainty,    Timed on it
                                                  setup / hold
========  ============  ================  ======  ==============  ======================
clk_core  west, Metal3  140 MHz, 7.14 ns  20 MHz  0.20 / 0.05 ns  queue manager, MACs,
                                                                  chains 0 to 6
clk_ptp   west, Metal3  125 MHz, 8.0 ns   20 MHz  0.20 / 0.05 ns  ``tod_ns``, chain 8
clk_ring  west, Metal3  25 MHz, 40.0 ns   20 MHz  0.20 / 0.05 ns  register ring, chain 7
========  ============  ================  ======  ==============  ======================

Inside the macro, ``clk_core`` runs from its pin as a trunk along the north
band to the middle of the strip, and from there through a balanced tree to
the four partition clock pins and the top's own registers. The top's
registers are delayed by the partition's latency, so that they are clocked
with the partitions' registers. ``clk_ring`` has a tree of its own,
balanced over the five ring nodes, and ``clk_ptp`` stays at the west end.
Every clock net is held within 0.6 ns of slew, and every register and SRAM
clock pin within 0.2 ns at the slow corner.

2.2 Duties of the chip's clock tree
-----------------------------------

The chip's tree must do the following at the clock pins:

- Drive each clock pin at least as fast as ``sg13g2_buf_4`` driving the
  pin directly, which is how the macro was timed, and always with a
  transition within the macro's clock-path limit of 0.6 ns.
- Clock the chip's registers that exchange data with the macro to the
  insertion delay that each corner's timing view gives for the clock pin
  (its clock tree path arcs), because every port budget counts from that
  arrival at the macro's port registers.
- Treat the three clocks as unrelated. Every crossing between them is made
  inside the macro.

The macro's own budgets at the slow corner are an insertion delay of 2.0 ns
inside the partition and 2.8 ns from the macro's pin to the partition clock
pins, 5.1 ns in all, and a skew of 0.25 ns inside the partition, 0.25 ns
between the partition pins and the top's registers and 0.6 ns in all.

2.3 Layout figures
------------------

The clock figures and the flat timing are given in the table below. The
timing views give the clock tree path of each clock pin for a rising edge
with an input transition of 0.097 ns. The own check reads the routed
layouts of both levels with its own extraction. The two come from different
extractions and differ by about 0.08 ns at the slow corner, and the chip's
timing uses the views.

===============================================  ======  ===================  ===========
Figure                                           Corner  Value                Run
===============================================  ======  ===================  ===========
``clk_core``, view, clock tree path              slow    3.528 to 3.972 ns    so_top6
``clk_core``, view, clock tree path              fast    1.513 to 1.772 ns    so_top6
``clk_ptp``, view, clock tree path               slow    0.760 to 0.784 ns    so_top6
``clk_ptp``, view, clock tree path               fast    0.356 to 0.373 ns    so_top6
``clk_ring``, view, clock tree path              slow    2.849 to 3.003 ns    so_top6
``clk_ring``, view, clock tree path              fast    1.231 to 1.343 ns    so_top6
``clk_core`` pin to every register and SRAM      slow    3.603 to 4.048 ns    own_checks_6
``clk_core`` pin to the partition clock pins     slow    2.161 to 2.185 ns    own_checks_6
partition clock pin to its registers and SRAMs   slow    1.596 to 1.831 ns    own_checks_6
skew, whole macro                                slow    0.444 ns             own_checks_6
skew inside a partition                          slow    0.235 ns             own_checks_6
skew, partition pins and top registers           slow    0.141 ns             own_checks_6
worst clock slew, partition and top              slow    0.339 and 0.242 ns   own_checks_6
worst clock slew, partition and top              fast    0.120 and 0.091 ns   own_checks_6
flat setup slack across both levels              slow    +0.125 ns            own_checks_6
flat setup slack across both levels              fast    +2.771 ns            own_checks_6
flat hold slack across both levels               slow    +0.310 ns            own_checks_6
flat hold slack across both levels               fast    +0.062 ns            own_checks_6
===============================================  ======  ===================  ===========

3. Power
========

3.1 Supply nets and grid
------------------------

The macro has one supply, ``VDD``, and one ground, ``VSS``, at 1.20 V
(1.08 V at the slow corner and 1.32 V at the fast corner). The SRAM pins
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS``
inside the macro. The grid of each level is given in the table below.

=========  ==========  ===========  =======  ========  ====================================
Level      Layer       Direction    Width    Pitch     Role
=========  ==========  ===========  =======  ========  ====================================
partition  Metal1      east-west    0.44 um  row       cell rails
partition  Metal5      east-west    1.2 um   37.8 um   stripes
partition  Metal5      east-west    2.2 um   11.34 um  grid over the gate list and class
                                                       table
partition  TopMetal1   north-south  4.0 um   32.8 um   straps, the partition's power pins
top        Metal1      east-west    0.44 um  row       cell rails of the bands and ends
top        Metal5      east-west    2.2 um   11.34 um  grid over the counter memory
top        TopMetal1   north-south  4.0 um   32.8 um   straps of the bands and ends
top        TopMetal2   east-west    8.0 um   60.0 um   straps along the strip, the macro's
                                                       power pins
=========  ==========  ===========  =======  ========  ====================================

Each TopMetal2 strap runs the full length of the strip, and the abstract
gives each as one pin shape. In every 60 um of height a ``VSS`` strap and a
``VDD`` strap stand 8 um apart, with ``VSS`` to the south. The straps drop
onto the partitions' TopMetal1 straps and onto the top's own grid wherever
they cross them.

3.2 Feed points and drop budget
-------------------------------

Sign-off fed every TopMetal2 strap at points every 328 um along it (ten
pitches of the top's TopMetal1 straps), where a chip strap crossing the
macro would join it, and took these points as ideal supplies. A script of
the flow writes the points from the routed top, the top's sign-off
configuration lists them, and the top's layout stage fails when the two
lists differ. Run so_top6 used the 575 points per rail that the script
wrote from this layout (section 3.3).
Note that the kit's stack ends at TopMetal2, so a chip grid can reach these
points over the macro only through bumps. A chip that joins the straps only
at their ends, on the west and east edges, will see a larger drop in the top
than sign-off measured (section 3.3).

The static drop of 3% per rail is shared between the levels, because their
drops add, as the table below gives. The chip's own drop up to the feed
points is not part of it.

=========  =====  ===============  ==========================================
Level      Share  Drop at 1.20 V   Measured from
=========  =====  ===============  ==========================================
partition  2.0%   24 mV            its TopMetal1 straps
top        1.0%   12 mV            the feed points on the TopMetal2 straps
macro      3.0%   36 mV            the feed points
=========  =====  ===============  ==========================================

3.3 Layout figures
------------------

The power figures are given in the table below. Power comes from the
sustained workload of the testbench at the typical corner, the only corner
at which it has been measured. The current per rail is the macro's power
over 1.20 V, and the strap current shares it evenly over the straps of one
rail. The strap resistance is its length over its width of 8 um, in squares,
at 0.0145 ohm per square of TopMetal2. The end-fed drop takes that current
spread evenly along the strap, so that its middle drops by I R / 8. The
top's drop analysis carries 179 mW, the partitions' power included. The
place of the worst drop is given in um from the south-west corner of the
die.

=========================================  =======  ==============================  ===========
Figure                                     Corner   Value                           Run
=========================================  =======  ==============================  ===========
TopMetal2 straps per rail                  .        25, each 7,541.28 um long       so_top6
TopMetal2 strap, end to end                .        13.7 ohm                        so_top6
feed points of sign-off                    .        23 per strap on 25 straps,      so_top6
                                                    x 162.64 to 7,378.64 um,
                                                    575 per rail
partition power                            typical  40.11 mW                        so_part12
top's own power, partitions left out       typical  18.11 mW                        so_top6
macro power                                typical  178.5 mW, partitions at         so_top6
                                                    40.11 mW each
current per rail                           typical  148.8 mA                        so_top6
current per TopMetal2 strap                typical  5.95 mA                         so_top6
static drop in the partition               typical  0.016% (0.19 mV) on ``VDD``,    so_part12
                                                    0.020% (0.24 mV) on ``VSS``
static drop in the top, ``VDD``            typical  0.062% (0.745 mV) at            so_top6
                                                    ``clk_core_south_w_3``
                                                    (1,940.88, 805.65)
static drop in the top, ``VSS``            typical  0.036% (0.427 mV) at            so_top6
                                                    ``clk_core_trunk_4``
                                                    (3,765.84, 1,285.59)
drop at the middle of a strap fed only at  typical  10.2 mV (0.85%), estimate       so_top6
its two ends
=========================================  =======  ==============================  ===========

4. Resets
=========

4.1 Length and effect
---------------------

Each clock has its own active-low reset. A reset is asserted asynchronously
and released through a two-flop synchronizer in every level and domain that
it reaches, so the chip needs no timing on the release. Two levels may leave
reset one cycle apart, which the macro allows for. Each reset must be held
low for at least 160 ns with all three clocks running, which lets the
slowest clock's side of every crossing see it. The effect of each reset
alone is given in the table below (manual, section 8).

==============  ======================================================================
Reset           Effect while it is low and after its release
==============  ======================================================================
``rst_core_n``  Clears every candidate, outstanding frame, deficit, credit hold,
                pending counter update and port register of both levels.
                ``qm_desc_ready`` and ``qm_grant_valid`` are low, transmit-done
                reports are ignored and ``mac_gate`` is all ones. Ring accesses to
                the core registers and memories are refused with status 0. After
                release all 17 SRAMs are cleared to zero in 256 cycles with the
                same blocking, and the first descriptor is taken within 270 cycles
                of release. The PTP and ring domains keep running.
``rst_ptp_n``   Stops the time-of-day capture. ``time_ns`` holds its last value and
                shaping goes on with it. The first new time arrives within 100 ns
                of release.
``rst_ring_n``  Drops the words on the ring, so ``ring_out_valid`` is low. An access
                in progress is abandoned, and a write not yet carried out is lost.
                Words that arrive in the first 2 ``clk_ring`` cycles after release
                are dropped, and a packet that starts 160 ns after release or later
                reaches every node out of reset. Functional traffic goes on.
==============  ======================================================================

The four-state simulation of run own_checks_6 saw ``qm_desc_ready`` rise
260 cycles after the core reset's release, on the RTL and on the routed
netlist, with no control output unknown after release.

4.2 After a core reset
----------------------

The queue manager and the MACs must be reset with ``rst_core_n``, because
the macro forgets every descriptor and grant. After a core reset:

- the queue manager holds no ungranted descriptor and sends its first
  descriptor when ``qm_desc_ready`` is high
- the MACs hold no granted frame and report no transmit-done for a frame
  granted before the reset
- software writes the configuration again (stream words, class words, gate
  control lists and port registers), because the clear sets every memory
  word to zero and every register to its reset value
- the ring master repeats every access that was refused with status 0
  during the reset and the clear

A core reset does not clear the time of day inside the macro, so no list
or frame starts on a reset time. Every burst reads 0 until its stream word
is written, so every frame of 1
octet or more of such a stream is discarded at arrival, counted in
``DROP_BURST`` and returned as a discard grant (tag 7). The gates of a port
stay open until its ``GATE_ENABLE`` is set.

5. Scan
=======

5.1 Modes
---------

The macro has full scan with clock gating, and the tester uses two modes,
given in the table below.

=======  =============  ===========  ====================  ===========================
Mode     ``scan_mode``  ``scan_en``  Clocks                Resets
=======  =============  ===========  ====================  ===========================
func     0              0            140, 125 and 25 MHz   driven by the chip
shift    1              1            all three at 20 MHz   held at 1 by the tester
=======  =============  ===========  ====================  ===========================

In functional operation the chip ties ``scan_en``, ``scan_mode`` and
``scan_in`` to 0 and leaves ``scan_out`` open. In shift mode every chain
shifts on the clock of its own domain, every clock gate is open through its
test enable, and ``scan_mode`` bypasses the reset synchronizers, so the
tester drives the resets directly. No chain mixes clock domains, so the
chains need no lock-up latches.

5.2 Chains
----------

The macro has nine chains, given in the table below. Chains 0 to 7 each hold
a segment of the top's own flip-flops followed by the same chain of
``u_part0`` to ``u_part3``.

======  ========  ===========  ============  =================================
Chain   Clock     ``scan_in``  ``scan_out``  Content
======  ========  ===========  ============  =================================
0 to 6  clk_core  west         east          top segment, then chain k of each
                                             partition
7       clk_ring  west         east          top segment, then chain 7 of each
                                             partition
8       clk_ptp   west         west          time-of-day capture only
======  ========  ===========  ============  =================================

The 17 SRAMs are not on any chain. Each SRAM wrapper ties ``A_BIST_EN``,
``A_BIST_CLK`` and the other BIST inputs to 0 and ``A_DLY`` to 1, so no SRAM
test pin reaches the macro's ports. ``A_BM`` is all ones except in the stream
banks, where the bucket unit drives it from its own write-back control. From the
ports the memories can be written and read only over the register ring
(manual, sections 7.3 and 7.4).

A shift simulation passed through every chain of both routed netlists at
20 MHz, without delays (run own_checks_6). Shift timing is covered by
sign-off's timing in shift mode. Capture cycles were not simulated, and no
test patterns have been generated.

5.3 Layout figures
------------------

The chain lengths are given in the table below. One load of the longest
chain takes its length times 50 ns.

=======  ========  ============  ===================  ==============
Chain    Clock     Flip-flops    From the partitions  Run
=======  ========  ============  ===================  ==============
0 to 5   clk_core  5,589 each    4 x 1,339            so_top6
6        clk_core  5,594         4 x 1,340            so_top6
7        clk_ring  908           4 x 178              so_top6
8        clk_ptp   133           none                 so_top6
all      .         40,169        .                    so_top6
=======  ========  ============  ===================  ==============

6. Neighbours and software
==========================

6.1 Obligations
---------------

The macro's function holds only if its neighbours and the software keep the
rules in the table below.

================  ==============================================================  ===========
Party             Rule                                                            Manual
================  ==============================================================  ===========
queue manager     Keep at most ``CANDIDATES`` ungranted descriptors per port,     3.1
                  counting each until the grant that names it. ``CANDIDATES``
                  is 4 and can be read in ``CAPS``.
queue manager     Send tags 0 to 6. Tag 7 marks a discard.                        3.1
queue manager     Free the descriptor named by a discard grant (tag 7) without    3.2
                  sending its frame.
queue manager     Start every granted frame on an idle wire within                5.3
and MACs          ``GRANT_LEAD`` of its selection, cycles with
                  ``qm_grant_ready`` low included.
MACs              Report at most one transmit-done per cycle on the shared bus,   4.1
                  for each port in the order of its grants, with the frame's
                  length.
MACs              Hold one granted frame behind the frame on the wire.            4.1, 4.3
PTP timer         Drive ``tod_ns`` in nanoseconds on ``clk_ptp``. A step forward  9
                  or back is allowed, and the manual gives its outcome.
ring master       Send packets of six words with at least one idle cycle          7.1
                  between them, repeat an access refused with status 0, and
                  discard a fragment of fewer than six words.
software          Set each class's ``MAX_LENGTH`` no longer than its shortest     3.1, 6
                  open window, so that every head frame can fit a window.
software          Write a port's administrative list into half                    6, 7.3
                  ``1 - OPER_HALF`` before writing ``CONFIG_CHANGE``, and never
                  write ``ADMIN_BASE_TIME`` while ``CONFIG_CHANGE`` reads 1.
software          Request a list change at least 1 us before                      6
                  ``ADMIN_BASE_TIME`` to keep the new list's phase, and let no
                  run of open entries of the old list reach past
                  ``ADMIN_BASE_TIME``.
software          Write the whole configuration again after a core reset, and     8, 3.1
                  each stream word before the stream's frames are sent, since
                  a frame of a stream whose word still reads 0 is discarded.
software          Write 0 to bits 15:0 of class word 0 unless a kept part is      5.2
                  meant, since they are used as written.
================  ==============================================================  ===========

6.2 Behaviour at the ports
--------------------------

What the chip sees at the ports is summarized in the table below. The
manual gives every rule in full.

========================  ==========================================================  ======
Ports                     Behaviour                                                   Manual
========================  ==========================================================  ======
``qm_desc_ready``         Low during a core reset and the memory clear after it,      3.1, 8
                          high at every other time. It never falls for a full port.
``qm_grant_*``            A grant stays unchanged until it is taken. Frames of one    3.2
                          stream are granted in arrival order, and a port has at
                          most two frame grants outstanding.
``qm_grant_valid`` after  The grant that a transmit-done makes room for comes 9 to    4.3, 9
``mac_done_valid``        19 cycles after the report, when the port has an eligible
                          candidate and ``qm_grant_ready`` is high, up to 4 cycles
                          later when it meets a step of the time of day, and up to
                          ``CANDIDATES`` + 2 cycles later for a frame that fits its
                          gate's window with less spare than the manual's margins
                          (section 5.3). The workload run measured at most 13
                          cycles (bench check of runs so_part12 and so_top6).
grant interval            Every port is granted every 94 cycles when every port       4.3
                          reports at the same place in every burst, as in the
                          workload run (94 cycles measured). A report d cycles later
                          in its burst than in the burst before can give up to
                          94 + d + 10 cycles.
``mac_gate``              All ones during a core reset and the clear, and for a       4.2, 6
                          port whose ``GATE_ENABLE`` is 0. All zeros for a port
                          whose list a search is bringing in phase, for at most
                          2,048 cycles after a late enable or a step of the time
                          of day, and after a step back to 2^30 ns or more before
                          the end of entry 0 of the list's first pass, until the
                          time comes within 2^30 ns of that end. Otherwise it
                          follows the port's operational list within 6 cycles.
``mac_done_*``            Ignored during a core reset and the clear. A report for a   4.1
                          port with no frame outstanding is counted and ignored.
``tod_ns``                Sampled every fourth ``clk_ptp`` cycle. The time used       9
                          inside lags it by at most 100 ns. A change of more than
                          1,024 ns forward or back is a step of the time of day,
                          and a smaller change back is taken as a servo's
                          correction.
``ring_in_*``,            A word takes 7 ``clk_ring`` cycles from ``ring_in_data``    7.1
``ring_out_*``            to ``ring_out_data``. An accepted access is carried out
                          within 8 ``clk_ring`` cycles of its packet's last word.
========================  ==========================================================  ======

6.3 Register ring in a chip
---------------------------

The ring passes seven registers inside the macro: an input register, the
five ring nodes (the top's node and those of partitions 0 to 3) and an
output register. A packet is addressed by hop, the number of nodes that it
passes before the one that takes it. Within the macro the top's node is hop
0 and partition k is hop k+1. When n other nodes of the chip's ring stand
ahead of the macro, a packet for partition k carries hop n + k + 1. The hop
field has 3 bits, so a ring that holds this macro has room for three more
nodes. The address maps are in the manual, sections 7.3 and 7.4.

6.4 Grant lead
--------------

``GRANT_LEAD`` (reset 256 ns) bounds the time from a selection to the
frame's start on an idle wire. The macro takes up to 16 cycles (114 ns) of
it from its window check to ``qm_grant_valid`` (Issoire-SHP Specification,
section 3.3), and the lag of ``time_ns`` behind ``tod_ns`` varies by up to
39 ns (Issoire-SHP Specification, section 3.7). At the reset value the queue
manager and the MAC therefore have about 100 ns from ``qm_grant_valid`` to
the first bit on an idle wire. A larger ``GRANT_LEAD`` gives them more time
and costs each gate window the same amount at its end.

6.5 Changes for software in release 1.2
---------------------------------------

Release 1.2 changes what software sees in the ways given in the table
below. Every other register, field and rule stays as in release 1.1.

=============================  ===================================  ===================================  ======
Item                           Release 1.1                          Release 1.2                          Manual
=============================  ===================================  ===================================  ======
``idle_slope``                 0 or at least 64, because each       any value from 0 to 65,535. The      5.2
                               update kept only the floor of the    class accrues its slope to within
                               accrual                              1/32 octet
class idle for long            accrued for its idle time modulo     meets its next frame at a credit     5.2
                               524,288 ns                           of 0, or with its negative credit
                                                                    recovered for the whole time
class word 0, bits 15:0        read 0, ignored when written         ``credit_rest``, the kept part of    5.2
                                                                    the accrual, read back and used as
                                                                    written
refresh                        active classes with a negative       all 32 classes of a partition,       5.2
                               credit                               each within 256 cycles
``MAX_LENGTH``                 at most 16 x burst of every stream   any value. A frame longer than       3.1
                               of the class, or the frame held      16 x burst is discarded at
                               its slot for ever                    arrival, or after a lower burst is
                                                                    written while it waits
``DROPS``                      three counters in bits 47:0          ``DROP_BURST`` added in bits 63:48,  7.3
                                                                    cleared with the others
frames after a core reset      held until the stream word was       discarded and counted in             8
                               written                              ``DROP_BURST`` until the stream
                                                                    word is written
late enable of a gate list     within 2^31 ns of the end of entry   any time later. Every gate is        6
                               0, with the gates passing the        closed until the list is in phase,
                               entries since the base time          within 2,048 cycles (14.6 us)
second ``CONFIG_CHANGE``       not stated                           no second change. Entry 0 is read    6
while one is pending                                                again, at once on an enabled port
                                                                    and at the next enable on a
                                                                    disabled one
step of the time of day        no step back allowed, and a long     allowed. Credits and buckets         9
                               step forward wrapped elapsed times   accrue at most 65,536 ns across a
                                                                    step, every enabled list is
                                                                    brought in phase by a search with
                                                                    its gates closed, and
                                                                    ``busy_until`` moves with the time.
                                                                    A change back of up to 1,024 ns is
                                                                    no step
=============================  ===================================  ===================================  ======

Software that reads class word 0 now sees ``credit_rest`` in bits 15:0, and
software that writes it must write the value that it means there, normally
0. A class's shaping no longer depends on how long it was idle, and no
setting of ``idle_slope``, ``MAX_LENGTH`` or burst can leave a frame
holding its slot for ever. Two cases still hold a slot by software's choice
(manual, section 3.1): a stream of rate 0 whose level is below its frame,
until its word is written again, and a frame longer than every window of
its class, until the port's list changes. A step of the time of day costs
each enabled port up to 14.6 us of closed gates, and each class and stream
whose update spans the step accrues the step as time, up to 65,536 ns in
all. A PTP servo's corrections back of up to 1,024 ns are not steps and
cost nothing. A forward correction of up to 1,024 ns is taken as elapsed
time and moves every busy-until time by what it adds to the nominal 32 ns,
so only a frame granted before it, or in the 3 cycles after it, can end up
to that correction past its gate's close (manual, section 9).

7. Hand-off views
=================

The layout flow writes the views of each level from its routed database.
The views of the macro are listed in the table below. The
Liberty views are written from the graded cell and SRAM views, so they
include the 8% delay grade, and each corner's view comes from a session of
its own. They are written without the input driver, so the chip times its
own drivers into the pins.

=========  ==============================================================
View       Content
=========  ==============================================================
GDS        merged layout with the kit's cells and SRAMs and the
           partitions' layouts
LEF        abstract: outline, pins, obstructions and TopMetal2 power pins
Liberty    one per corner: slow_1p08V_125C, typ_1p20V_25C and
           fast_1p32V_m40C
netlist    Verilog netlist of the routed macro
SPEF       parasitics of the routed macro, from the flow's extraction
SDC        constraints of each level in the ``func`` and ``shift`` modes,
           one file per corner
SDC        integration constraints of the macro for the chip
=========  ==============================================================

The SDC of each level, mode and corner is the one that the level's sign-off
run read. It takes the port budgets from the mean clock arrival at the port
registers through a procedure of the sign-off command.

For the chip, the hand-off (``make handoff``) also delivers the macro's
integration constraints, ``shp_top.integration.sdc``. They define the three
clocks at their pins as asynchronous groups with the uncertainty of section
2.1, the port budgets of section 1.2 with the mean clock arrival written as
a number for each corner, the input driver and output load of section 1.2,
a bound of one period of its own clock on each reset from its pin, and the
case analysis of each mode (``scan_mode`` and ``scan_en``, and the resets
in shift mode). The reader sets ``block_mode`` (``func`` or ``shift``) and
``block_corner`` (``slow``, ``typ`` or ``fast``) before reading the file.
The hand-off reads the file in a timer on the routed macro at each corner
and mode, and it fails on any message while reading, on a port without a
delay and on an arrival more than 20 ps from the layout's. The arrivals in
the file were measured on the routed macro of the closing run, and the
check passed at every corner and mode in the hand-off of release 1.0 and
in that of release 1.1, whose views come from the ECO's layouts and whose
manifest names the ECO.

8. Estimates
============

The following rest on models or assumptions that were not measured in full:

- The SRAM timing views are the kit's, graded. The kit has no SRAM view at
  -40 C, so the -55 C view serves the fast corner, and hold around the SRAMs
  at that corner rests on it.
- Sign-off times the top with the partitions as their timing views. Timing
  across both levels is covered only by the project's own flat timing check
  (section 2.3).
- Sign-off of the top counts each partition as one instance that draws the
  40.11 mW of the partition's own run, in the macro power and in the top's
  drop. The top's drop therefore does not see how that current is spread
  over the partition, and the drops of the two levels are added, not solved
  together.
- Power comes from an activity run without cell delays, so glitch power is
  left out, and it was measured at the typical corner only.
- The drop of the top rests on the feed points of section 3.2, which a chip
  grid joined only at the strap ends does not give.
