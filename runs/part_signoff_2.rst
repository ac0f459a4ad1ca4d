.. ============================================================================
.. part_signoff_2.rst
.. First whole sign-off run of the CANDIDATES 4 partition
.. ============================================================================

============================
Partition sign-off, run 2
============================

The partition of 43,482 synthesized cells (``CANDIDATES`` 4) was routed
from the committed scripts and given to the whole sign-off command, both
modes and all three corners. Its first run stopped in the netlist
checks, because the scan enable tree named each net like its buffer
(``scan_en_tree_1``), which the netlist reader refuses. The tree's nets
now take names of their own. The next run read the layout and failed
on four points.

Hold at the fast corner
=======================

Sign-off read hold at 11 endpoints short, all scan links behind clock
gates, worst -0.036 ns::

   fail hold/func/fast_1p32V_m40C: -0.035531 ns (at least 0),
   u_gate_engine.g_port[0].current_end_reg[13]$_DFF_PP0_/Q to
   u_gate_engine.g_port[1].first_end_reg[10]$_DFF_PP0_/SCD;
   11 of 19480 endpoints miss, by 0.1851 ns in all

The flow read the same path at +0.091 ns. The capture clock's last
buffer took 0.26 ns in sign-off's reading and 0.12 ns in the flow's,
from one gated clock net (``clknet_0__01212_``) that climbs to Metal5
and back through many via stacks. Its resistance was 3,411 ohms in
sign-off's parasitics and 638 ohms in the flow's. The layout database
held a tenth of each cut layer's resistance in the technology LEF
(2 ohms for Via1 against 20), so the flow's extraction and estimates
left most of the via resistance out. With the LEF's values the flow
read the path at -0.061 ns at nominal capacitance.

Every stage now sets each cut layer's resistance from the technology
LEF when it loads a database, and a repair stage on the extracted
routes follows the detailed route (it read 465 hold misses, worst
-0.36 ns, before its repair). A trial that had every stage read timing
with the router's own sign-off estimate was dropped. It read setup
0.41 ns worse than sign-off did and still left hold at -0.079 ns.

Other findings
==============

- Structure: the partition's ``done_len`` inputs are unread. The
  partition port list carries the length for the top's counters, and a
  done acts on the partition by its port alone, so the port is listed
  under ``[[allow]]`` with that reason.
- RTL comparison: 771 registers of the credit unit found no partner,
  because the reader and synthesis name the bits of its unpacked arrays
  apart (``held_count[0]`` against ``held_count[0][0]``). The unit is
  listed under ``[[retimed]]``. It is proved equal to the RTL by the
  equivalence checker on the placed partition in every landing check.
  The rtl check then passed 6 of 6.
- The repair stage's own routes narrowed one clock net again, so the
  obstruction rounds of the detailed route (run clock_wiring_1) now run
  after the repair too. The own clock wiring check reads 731 nets, none
  off their layers and none narrow.
- The bench, coverage, gate simulation and mutants checks failed in the
  run below because the testbench was being changed in the working tree
  (run ``test=idle``). They passed on the committed testbench in the
  run before (bench 15 of 15, coverage). They are run again on the
  committed testbench with the record.

Results
=======

The table gives the sign-off command's figures on the partition.

==========================  ===================  ===================
Figure                      first layout read    after the fixes
==========================  ===================  ===================
setup slack, slow           +0.357 (flow)        +0.367 ns
hold slack, fast            -0.036 ns            +0.110 ns
hold endpoints missed       11                   0
clock wiring, off / narrow  4 / 19               0 / 0
DRC                         not reached          3 of 3 pass
LVS                         not reached          12 of 12 pass
static IR drop, VDD         not reached          0.02 % (pins fed)
power, sustained workload   not reached          38.8 mW
checks passed               12                   23
==========================  ===================  ===================

The after column comes from the run with the repair stage and before
the shared clock rule mending (setup, hold, DRC, LVS, IR drop and
power), and from the own check for the clock wiring. The layout
changed once more after it (the clock rule mending in the repair
stage), and the next whole run is recorded in ``runs/signoff.csv``.
