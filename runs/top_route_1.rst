.. ============================================================================
.. top_route_1.rst
.. Top global route overflow and partition pin access
.. ============================================================================

=====================
Top route, run 1
=====================

The top was taken past placement for the first time, on the routed
partition of the current ``CANDIDATES`` 4 netlist and the resynthesized
top netlist (7,018 cells). The clock tree stage built its trunks and
balanced its groups, and the global route stage stopped on overflow.

Cause and fix
=============

Global routing of the committed floorplan left 23,904 tracks of overflow
on 9,795 gcell edges, and 24,490 on the placed layout before any clock
tree, so the tree is not its cause. Nearly all of it lies at x = 3,300 to
3,900 um, around the counter memory, and spills into the partitions
beside it. The memory stands at the top edge of the north band, so the
band keeps only its 32 um gap below it for east-west wires on Metal3 and
Metal5. 915 nets cross that gap: the memory's 270 pins on its south edge,
213 nets between the two halves of the strip, and the counter unit. A
placement at density 0.40 with routability on still left 17,092 tracks.

The gap was widened in a scratch copy of the floorplan script, with the
north band taller by the added gap and the strip kept at 5:1, and the top's
global route adjustments were lowered, since its few cells leave the
detailed router room.

=================  =================  =========  ================
Gap below memory   Die                Overflow   Adjustments
=================  =================  =========  ================
32 um (committed)  7,239 x 1,448 um   23,904     Metal2 0.25 ...
32 um (committed)  7,239 x 1,448 um   19,108     0.05 and 0
92 um              7,541 x 1,508 um   7,837      Metal2 0.25 ...
142 um             7,787 x 1,557 um   956        Metal2 0.25 ...
142 um             7,787 x 1,557 um   78         0.05 and 0
142 um             7,787 x 1,557 um   0          0
=================  =================  =========  ================

The committed floorplan cannot route. The change that routes is one line
of the floorplan stage, the north band made 110 um taller than the memory
and its two halos::

   set north_band [snap_up [expr {$counter_height + 2 * $halo + 110}] $row_height]

On the wider strip the detailed router then stopped before routing::

   [ERROR DRT-0073] No access point for u_part0/desc_ready (shp_part).
   577 pins have none (shp_part/clk_ring N: 4, shp_part/desc_data[0] N: 4, ...

Every pin on the partition's north edge, in all four partitions, is shut
in. The partition's LEF view obstructs every layer from y = 0 to
1,244.12 um on a block 1,243.62 um tall, so the obstruction covers the
north pins and overhangs them by 0.5 um. The overhang comes from one
Metal4 shape of the partition's ``clk_core`` wire at x = 868.17 to
868.47 um, which ends 0.5 um outside the partition's die, and the view's
bloated obstruction takes the bounding box of all shapes. The partition
rebuilt at 05:40 has the same overhang. The top's runs since use a
run-time copy of the view with the obstruction cut back to the block's
size, in a scratch folder, which the partition's own view must replace.

Not checked
===========

Sign-off was not run on this layout. The scratch floorplan and the
run-time copy of the partition view are not in the repository.
