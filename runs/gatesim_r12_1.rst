.. ============================================================================
.. gatesim_r12_1.rst
.. Gate-level simulation and DRC of the release 1.2 partition
.. ============================================================================

==================================
Release 1.2 partition checks, 1
==================================

The sign-off command's gate-level simulation and DRC ran alone on the
partition of run layout_r12_2 (``--only gatesim`` with 9 jobs and
``--only drc`` with 5, at the tree of 71eca27 with the testbench of
587c23a). The gate-level simulation ran again on the synthesized netlist
of the release 1.2 RTL before both area passes (83617d7), to see whether
the area changes are its cause.

1. Results
==========

DRC passed::

   PASS  drc          3 of 3 items passed

The gate-level simulation failed. The runs enable, isolation, ringmap,
reset_core, reset_ring_ptp and window pass on both netlists from every
start. The other six fail on both the synthesized and the routed netlist,
from each of the three random starts and from all ones, with the same
first errors::

   fail synth/test=idle: ... ERROR at 94222.7 ns: port 0 stream 8 was last
        refilled 164824 ns before its read, beyond the sweep period
   fail synth/test=workload: ... ERROR at 82822.7 ns: an idle stream word
        of ports 8 and 9 was last refilled 465200 ns before its read
   fail synth/test=credit: ... ERROR at 36062.7 ns: port 3 class 4 credit
        3200/32 octets ... the model allows -800173/32 to -6612/32 octets
   fail synth/test=order, gates, stress: stream levels above the model's
        bounds

The synthesized netlist of 83617d7 fails the same six runs with errors of
the same kinds at nearly the same times, so the area passes did not
bring the fault in.

2. Findings
===========

The sign-off command's equivalence and RTL checks prove the final netlist
equal to the synthesized one and to the RTL (run layout_r12_2), and the
same testbench passes on the RTL. The difference therefore lies in how the
netlist is simulated, not in its logic. The errors point at the full
sweep's write-backs of stream words and at the class refresh.
Candidates are a zero-delay race behind a clock gate, or a register
without a reset that the netlist runs start at a value that the RTL run
does not reach. The cause was not found in this run. Release 1.2 cannot
be signed off until the gate-level runs pass.
