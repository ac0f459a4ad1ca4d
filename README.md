# Issoire-SHP

Issoire-SHP is the egress stream shaper of a 16-port Gigabit TSN bridge on
IHP SG13G2 at 140 MHz. Four identical hardened partitions (`shp_part`, four
egress ports each) and a top (`shp_top`) hold up to `CANDIDATES` frame
descriptors per port and grant a frame to the queue manager when its
stream's token bucket, its class's credit-based shaper and its port's gate
control list allow it. The block has 17 single-port SRAMs and is built for
a 20-year, 125 C mission profile.

![Routed top on the 5:1 strip](runs/shp_top_routed.png)

The picture shows the routed top of the main line on its 7,560 x 1,512 um
strip (closing run 10), with the four partitions in a row and the counter
memory in the north band.

## Status

Release 1.1 (commit 6cad032) is the released design, signed off with
`SIGNOFF PASS` on both levels of its ECO configurations and every own
check passing (closing run 6, `runs/closing_6.rst`). The release notes
(`doc/release_notes.rst`) give each release, its commit, its figures and
how it is rebuilt: 1.0 at 7414b0f, 1.0.1 at 2d05aba, 1.1 at 6cad032. The
ECO stage of release 1.1 stays in `flow/eco/` and `tools/eco.mk`, outside
`make signoff` and the landing checks, and runs at 6cad032.

The main line holds release 1.2, which is not yet released. Release 1.2
removes the rules of use of release 1.1 in a new revision of the RTL:
class credits accrue exactly with a kept part of each accrual, every class
is refreshed whatever its state, elapsed times run on a stamp time that a
step of the time of day cannot wrap, frames longer than their stream's
bucket are discarded, and a gate list enabled late or hit by a time step
finds its entry in force by a search. Two area passes brought the
partition within its die goal (runs area_r12_2, layout_r12_2).

The main line also mends five defects of the release 1.2 RTL at f2a89c8
(run defects_r12_1), each with a test that fails on that RTL and passes
on the new one: `busy_until` after a core reset, the lag of the time of
day in the window check's busy term, busy-until moves at forward updates
of the time of day, the PTP reset's capture of the time of day, and the
gate engine's walk tag. The partition's gate-level runs, which failed
before, failed because the testbench released the core reset before the
first time of day was carried (run gatesim_r12_2), and now pass.

Two more defects of the release 1.2 RTL at 80514e9 are mended (run
defects_r12_2), each with a test that fails on that RTL and passes on the
new one. A forward update of the time of day that moves `busy_until` by
4 ns or more now keeps the judgement prepared for a done when it holds
with 992 ns to spare, so the done-to-grant loop keeps its 19 cycles, and
each ring node's copy of the core's ready level is cleared by the core
reset at once, so an access that reaches a node in the first ring cycles
of a core reset is refused. The partition is synthesized at high effort,
which takes 8,781 um2 off its logic, so that its outline is solved at the
requirements' 52% utilization within both die goals (runs area_r12_3,
layout_r12_7).

`make signoff SIGNOFF_FLAGS=--record` at fb5b420 (closing run 10,
`runs/closing_10.rst`), on the layouts of run layout_r12_7, gave
`SIGNOFF PASS shp_part` and `SIGNOFF PASS shp_top`, and every own check
passed (run own_checks_14). The pending list is empty. On the
high-effort netlist the partition's tree sets back to 4x the 8x buffers
behind its clock gates whose sinks would come before its earliest sink,
and pads its early leaves on the routed wires; at the top, each clock
balance pad on a trunk has an antenna diode beside it (run layout_r12_7).
The top is synthesized without the partition's timing view, so its
netlist does not depend on what an earlier build left in the build
folder. Release 1.2 has had no release run and no hand-off.

## Targets and results

The table gives each target of the specification against the main line's
figures. Sign-off figures come from the runs so_part20 and so_top14 of
closing run 10 (excerpts in `runs/signoff_shp_part.txt` and
`runs/signoff_shp_top.txt`, figures in `runs/signoff.csv`), and own-check
figures from `make own-checks`, `make scan-sim` and `make xprop` in the
same run (run own_checks_14).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Done to next grant, sustained run | 19 cycles | 13 | so_part20, so_top14 |
| Grant interval, sustained run | 94 cycles | 94 | so_part20, so_top14 |
| Core clock, slow corner | 7.14 ns (140 MHz) | met, setup +0.191 ns partition, +0.330 ns top | so_part20, so_top14 |
| Hold, fast corner | 0 ns | +0.076 ns partition, +0.114 ns top | so_part20, so_top14 |
| Flat setup and hold, both levels together | 0 ns | +0.148 ns slow, +0.062 ns fast | own_checks_14 |
| Scan shift mode at 20 MHz | 0 ns | met at every corner (partition setup +24.9 ns, hold +0.076 ns) | so_part20, so_top14 |
| Core insertion delay and skew, flat, slow | 5.1 ns, 0.6 ns | 3.711 ns, 0.344 ns | own_checks_14 |
| Insertion delay and skew per level, slow | 2.0 and 2.8 ns, 0.25 ns | partition 1.877 and 0.207 ns, top 1.949 and 0.143 ns | own_checks_14 |
| Clock slew, every clock-tree pin | 0.6 ns | 0.253 ns partition, 0.204 ns top | own_checks_14 |
| Hold buffers | 10% of cell area | 1.43% partition, 3.82% top | own_checks_14 |
| Grade check 2 (clock nets on their layers and rule) | clean | clean, 735 partition and 197 top nets | own_checks_14 |
| Scan shift through every chain | every chain | 8,960 partition and 37,803 block registers on their chains | own_checks_14 |
| No unknown control output after reset | none | none, RTL and routed top | own_checks_14 |
| Signal slew, slow | 1.164 and 1.177 ns (release 1.0.1) | 1.108 ns partition, 0.891 ns top | so_part20, so_top14 |
| Static IR drop, per rail | 2% partition, 1% top (3% shared) | 0.026% partition, 0.063% top | so_part20, so_top14 |
| Partition utilization at floorplan | 52% (requirements, item 8) | 51.99% | layout_r12_7 |
| Die area goal | 2,180,000 and 11,500,000 um2 | 2,170,705 um2 partition, 11,430,720 um2 top | so_part20, so_top14 |
| Die aspect | 5:1 | 5.00:1 (7,560.00 x 1,512.00 um) | so_top14 |
| Power, sustained workload, typical corner | none | 37.81 mW partition, 17.01 mW top's own logic | so_part20, so_top14 |
| DRC, LVS, antennas, router markers | clean | clean at both levels, the top with the kit's extra rule decks | so_part20, so_top14 |
| Coverage, lines and branches | 90% | 99.0% and 98.0% partition, 99.1% and 98.2% top | so_part20, so_top14 |
| Mutants caught, all and control | 85%, 70% | partition 26 of 30 and 15 of 20, top 26 of 30 and 14 of 20 | so_part20, so_top14 |
| Gate-level runs, synthesized and final netlists | every run | 12 runs from 4 starts on both netlists, both levels | so_part20, so_top14 |
| Cells, synthesized | planned 43,500 partition, 19,000 top | 47,133 partition, 7,032 top | so_part20, so_top14 |

The requirements estimate about 15,000 cells for a partition and 69,500
placed cells for the block. With `CANDIDATES` at 4, the least value that
the specification allows, release 1.1's partition synthesized to 43,478
cells and placed 54,899 standard cells (fill aside), and the block had
232,127 placed standard cells and 17 SRAMs, more than three times the
estimate. Release 1.2's partition synthesizes to 47,133 cells. The
Issoire-SHP Specification (section 1.2) derives where the cells go.
Nothing was padded or cut to meet the estimate.

Layout figures rest on the kit's SRAM timing views, with the -55 C view
standing in at the fast corner. The top's power and IR drop count each
partition only as its Liberty view and its own run give it, so they are
estimates. The top's own logic is its total of 168.86 mW less the
151.85 mW that the command gives its macros (the partitions' views and
the counter memory).

## Open items

- Four survivors of the partition's mutant draw (runs mutants_11, so_part20) are shown
  only by stimulus that the manual does not allow: a register reset whose
  value no reader ever sees (3), a commit whose class has no
  deficit entry (5), a ring node state between a read's header and its
  fifth word (8), and a core reset that spans no `clk_ring` edge (17).
  The draw catches 26 of 30, exactly its bar, and the command does not
  set those four aside. The top's draw also catches exactly its bar of 26
  of 30, and 14 of 20 in its control draw, with survivors 27 and 28 still
  undecided by the command's analysis.
- Release 1.2 has had no release runs (`signoff run --release`) and no
  `make handoff`.
- The top's clock balance on routed wires ran all four of its rounds in
  the routing stage of closing run 10 (its last round took out one pad),
  so that round's change is judged only by the reports and own checks
  that follow; the route repair stage's balance ended in its second
  round.
- Clock trunks of the top that drive 1x balance pads went onto 1.8 mm of
  Metal3 after the router's antenna cure in four builds of run
  layout_r12_7, as `clk_core_south_e_4_out` had in an earlier build at
  0e996ae. The pads on trunks now have antenna diodes, and no trunk left
  its layers in the last build of that run or in closing run 10; no more
  builds show that the diodes hold in every layout. The earlier build's
  other difference (own-check skew 0.272 ns) may come from the top's
  synthesis, which read whatever partition view lay in the build folder
  until fb5b420; that build was not repeated to show it.
- The partition's hold slack at the fast corner is +0.076 ns (so_part20),
  into a stream bank's data input. The routed clock balance's pads delay
  the launch of the registers behind them as well as their capture (run
  layout_r12_7).
- The testbench runs take 78 s in the partition and 64 s at the top
  (closing run 10), above the 40 s at which the sign-off command warns that
  gate-level and mutant runs grow slow. The landing checks took 1,511 s
  on an idle machine at 19a1482 (run ci_landing_12) against the aim of 20
  minutes, most of it the mutant checks, which repeat the bench runs for
  every mutant. At fb5b420 they passed in 5,335 s on 3 cores beside
  closing run 10 (run ci_landing_14); no idle time was measured.
- A done that meets a step of the time of day can see its grant up to 4
  cycles after the 19-cycle loop (manual, section 9), and a frame that
  fits its window with less spare than the margins of manual section 5.3
  up to `CANDIDATES` + 2 cycles after it. Both bounds are derived, and no
  run measures them or drives a time of day that moves by 33 to 35 ns at
  updates.
- The first new time after a PTP reset reaches the partitions within
  99.7 ns by derivation (specification, section 2.5), against the manual's
  100 ns, with no allowance for a late-resolving synchronizer stage.
- The review of release 1.2 (`doc/design_review.rst`, finding C2) found
  that the ring access budget of specification section 3.6 sums to
  322.9 ns against 320 ns, a case that release 1.1 already had. No run
  measures ring latency.
- The review of the second area pass (finding A1) found a window of about
  32 cycles around a grant in which a new class may or may not count in
  the deficit refill test. The manual states it, and no case tests it.
- The refresh's 256-cycle bound and the search's 825-cycle bound rest on
  derivations and unit simulations that the project does not keep.
- The credit run's cross-check of quiet classes has not been seen to fail
  on a bad input.
- `make sim-NAME` lacks the SRAM and cell models in its file list, and its
  pipe hides the simulator's exit status. The bench targets of
  `tools/sim.mk` serve instead.

## Tools

The project needs the `signoff` command installed on the machine, which is
its sign-off, the IHP SG13G2 PDK in `$PDK_ROOT`, and the tools listed in
`tools/README.rst` (synthesis, the router, the simulator and the
equivalence checker, with OpenROAD, Yosys, Verilator and KLayout). Every
file that names those four tools is kept in `tools/`.

## Running

The landing checks are the test command:

    make ci

`.ci/run` installs what is missing and runs it. It runs the grade set-up
and its check, synthesis of both levels, the sign-off command's lock,
design, bench, coverage and mutants checks on both levels of the main
line's RTL, the partition's
layout flow through placement with its floorplan and scan checks, the
equivalence proof of the placed partition against the RTL, and the sign-off
command's early check on both levels, in two lanes side by side
(`CI_CORES` gives them fewer cores). A clean-clone run at 19a1482 took
1,511 s on the 15 cores of an idle machine (run ci_landing_12), above the
aim of 20 minutes, because the longer bench runs repeat for every mutant,
and one at fb5b420 5,335 s on 3 cores beside a closing run (run
ci_landing_14).

`make gate-unit` runs the unit testbench of the gate schedule engine and
`make ptp-reset` the four-state testbench of the time-of-day capture under
a PTP reset, and `make gate-unit-before` and `make ptp-reset-before` show
them failing on the RTL of commit f2a89c8 (specification, section 11.2).
`make signoff` runs them among its own checks; the landing checks do not.

`make signoff` rebuilds both levels from the RTL to GDS, runs the sign-off
command on `signoff/shp_part.toml` and `signoff/shp_top.toml`
(`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`), and
then the project's own checks. `make handoff` writes the hand-off views of both levels (GDS, LEF,
Liberty at three corners, netlists, SPEF and SDC) with a manifest into
`build/handoff`, and `doc/integration.rst` describes them for chip
integration.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface and register manual, constraints and grade, design review, integration notes, release notes |
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | reference model and testbench |
| `eco/` | the ECO stage's register list and the digests of release 1.0.1 |
| `tests/cases/` | inputs that the project writes |
| `constraints/` | SDC by level and mode, and the integration SDC |
| `flow/` | grade set-up, layout stages and the ECO stage |
| `checks/` | the project's own checks |
| `designs/`, `signoff/` | sign-off descriptions and configurations |
| `runs/` | run table (`runs.csv`), run records and pictures |
| `tools/` | tool-specific scripts and make includes |
