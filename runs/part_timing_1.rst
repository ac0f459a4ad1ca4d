.. ============================================================================
.. part_timing_1.rst
.. Setup margin lost to hold cells at SRAM inputs
.. ============================================================================

==============================
Partition timing, run 1
==============================

The partition's sign-off setup slack at the slow corner fell from +0.370 ns
(so_part5) to +0.062 ns (so_part9), and flat setup was +0.005 ns
(own_checks_3), in both cases from ``u_ring_node.core_addr[4]`` to
``A_DIN[56]`` of stream bank 1. The worst paths of the routed so_part9
partition were read on its extraction scaled to the slow corner (setup) and
the fast corner (hold), functional mode. The shift mode's setup slack is
over 26 ns and was not read path by path.

1. Cause
========

Of the 29 worst setup paths at the slow corner, 26 end at an SRAM data input
(``A_DIN`` of stream bank 1 and of the class table) and carry two or three
hold delay cells just before the pin, 1.04 to 1.87 ns of the path. The
others are SRAM read data into registers and one deficit engine register,
all at +0.46 ns or more on the same extraction. Lines of the worst one::

   0.176    7.535 v _38100_/Y (sg13g2_inv_1)
   0.720    8.255 v hold15743/X (sg13g2_dlygate4sd3_1)
   0.709    8.965 v hold15744/X (sg13g2_dlygate4sd3_1)
   0.000    8.965 v g_bank[1].u_bucket.u_bank.u_macro/A_DIN[56]

The cells serve the short path from ``write_back_word[56]``, which meets the
long one at the same gate. At the fast corner that path held +0.461 ns of
hold slack with both cells, each worth 0.263 ns there, against the SRAM's
0.411 ns hold time. One cell would have left about +0.2 ns. The flow added
0.20 ns of hold margin at every SRAM clock pin on top of its 0.10 ns hold
margin, a figure chosen before repair ran on extracted routes, and so asked
for a second cell on each data input. Each such cell costs 0.7 ns at the
slow corner.

2. Fix
======

The flow's extra hold margin at SRAM clock pins is now 0.05 ns. The SDC's
hold uncertainty and the flow's general margin of 0.10 ns stay as they were.
No RTL change was needed.

3. Results
==========

The table below gives the figures of so_part9 and own_checks_3 against
the closing run on the re-solved outline, with the 4x-leaf clock tree of
run part_clock_power_1 (runs so_part10, so_top4 and own_checks_4).

==============================  ==============  ==============
Figure                          before          after
==============================  ==============  ==============
partition setup, sign-off       +0.062 ns       +0.267 ns
partition hold, sign-off        +0.104 ns       +0.112 ns
top setup, sign-off             (so_top3 n/a)   +0.142 ns
top hold, sign-off              (so_top3 n/a)   +0.127 ns
flat setup, slow, own check     +0.005 ns       +0.125 ns
flat hold, fast, own check      +0.106 ns       +0.062 ns
partition hold cells            1.92 %          1.60 %
==============================  ==============  ==============

The top's and the flat worst setup path is now the counter unit's
read-modify-write from ``u_counter.read_data[4]`` to ``A_DIN[46]`` of the
counter memory, which carries one hold buffer. The flat hold slack fell
to +0.062 ns at the fast corner, on the top's input path from
``qm_desc_data[12]`` to its descriptor register.
