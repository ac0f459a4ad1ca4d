.. ============================================================================
.. top_route_2.rst
.. First routed top and the sign-off findings behind each fix
.. ============================================================================

=====================
Top route, run 2
=====================

The top was routed on the floorplan with the 142 um gap under the counter
memory and the partition view with its obstruction cut back (run
top_route_1), both in a scratch folder. The clock tree, global route,
detailed route and repair stages of the repository ran through make, and
sign-off's timing and layout groups were run on each routed layout from a
scratch copy of the top's configuration that points at that folder. The
first route had no overflow, no router violation and no antenna, and took
25 s of detailed routing.

Cause and fix
=============

Sign-off could not read the first layout. Diodes beside partition pins had
names made from flop names with ``$`` in them, which broke the extracted
SPEF, and 98 nets shared their names with instances, clock cells and the
reset lines' repeaters alike, which the netlist cannot hold::

   ERROR: Cannot add cell `\_00802__back' because a signal with the same name was already created

Names are now made of letters, digits and underscores, clock cells name
their nets with ``_out``, and the repair stage renames any net that an
instance shares its name with before it writes the netlist.

Setup then missed by 0.394 ns at the slow corner, from the counter's read
register through its 48-bit increment into ``A_DIN`` of the counter
memory. Hold repair had put 1.73 ns of delay cells at the memory's own
pins, where every path into them runs, because the memory needs 1.1 ns of
hold at the slow corner. The clock tree stage now pads each short branch
at the first pin of the short path that keeps 0.4 ns of setup slack, so
the increment does not carry the padding. A lead of the memory's clock
was tried at 0.6, 0.5 and 0.25 ns, and dropped, since the project's skew
check counts the memory's clock pin with the registers. At no lead the
memory's read path is the top's longest, at +0.16 ns in the flow.

Three slew misses came from constant nets, which the flow's timer leaves
without a slew: a tie cell's net that placement strung through buffers
over 1.4 mm (2.19 ns), the scan enable tree (1.30 ns) and a reset tree
buffer in the south band hung on a north line (1.25 ns). Tie nets with
buffers are taken apart with a tie for every load, the scan enable and
mode trees are repaired at global route with their case analysis lifted,
and loads of a kept line in the other band move to their own band's line.

Routing added 0.1 to 0.3 ns more to the north taps' trees than to the
partition pins, whose trunks lie on Metal5, so the groups are padded again
on the extracted routes and the top is routed afresh. The repair on
extracted routes routes everything again and moves the groups apart by up
to 0.2 ns, so it runs only below 0.25 ns of setup, on a hold miss or a
limit.

Results
=======

The table below gives sign-off's timing and layout groups on each layout.

=====  ========================  =========  =========  =====================================
Run    Change                    Setup ns   Hold ns    Failed
=====  ========================  =========  =========  =====================================
gap1   first route               unread     unread     SPEF syntax, netlist names
gap2   names                     -0.394     +0.086     slack, slew 1.955 ns (56 pins)
gap4   memory lead 0.5 ns        +0.106     +0.086     slew 2.192 ns (62 pins, tie net)
gap5   ties                      pass       pass       slew 1.296 ns (8 pins, scan enable)
gap6   scan trees, lead 0.25 ns  +0.164     +0.061     none of 15
gap7   new partition views       -0.073     pass       slack (short-branch pad on the increment)
gap8   0.4 ns setup kept         pass       pass       slew 1.25 ns (1 pin, reset tree)
=====  ========================  =========  =========  =====================================

Run gap6 read an IR drop of 0.062% (0.75 mV) against the top's 1.0%, and
17.96 mW, with the partitions' power only as their Liberty views give it.
Between gap6 and gap7 the partition was routed again with higher clock
latency in its views (1.70 to 2.06 ns against 1.59 to 1.94 ns over the
table), and the top was rebuilt from its floorplan on them.

Not checked
===========

The decks (DRC and LVS) were not run on these layouts. The scratch
floorplan and partition view are not in the repository, so no make target
builds this layout from a clean checkout.
