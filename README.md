# Issoire-SHP

Issoire-SHP is the egress stream shaper of a 16-port Gigabit TSN bridge on
IHP SG13G2 at 140 MHz. Four identical hardened partitions (`shp_part`, four
egress ports each) and a top (`shp_top`) hold up to `CANDIDATES` frame
descriptors per port and grant a frame to the queue manager when its
stream's token bucket, its class's credit-based shaper and its port's gate
control list allow it. The block has 17 single-port SRAMs and is built for
a 20-year, 125 C mission profile.

![Routed top on the 5:1 strip](runs/shp_top_routed.png)

The picture shows the routed top of release 1.2 on its 7,579 x 1,516 um
strip (run layout_r12_2), with the four partitions in a row and the
counter memory in the north band.

## Status

Release 1.1 (commit 6cad032) is the released design, signed off with
`SIGNOFF PASS` on both levels of its ECO configurations and every own
check passing (closing run 6, `runs/closing_6.rst`). The release notes
(`doc/release_notes.rst`) give each release, its commit and how it is
rebuilt: 1.0 at 7414b0f, 1.0.1 at 2d05aba, 1.1 at 6cad032.

The main line holds release 1.2, which is not yet released or signed off.
Release 1.2 removes the rules of use of release 1.1 in a new revision of
the RTL: class credits accrue exactly with a kept part of each accrual,
every class is refreshed whatever its state, elapsed times run on a stamp
time that a step of the time of day cannot wrap, frames longer than their
stream's bucket are discarded, and a gate list enabled late or hit by a
time step finds its entry in force by a search. Its manual, specification,
design review and integration notes describe it, and its RTL, reference
model and testbench are on the main line.

Two area passes brought the partition back within the die goal: 8,910
registers and 932,974 um2 of scan-inserted cells, a die of 2,177,582 um2
against 2,180,000 um2, and a strip of 11,488,430 um2 against 11,500,000
um2 (runs area_r12_2 and layout_r12_2). Both levels route with no
router marker, and the sign-off command's timing, logic
and layout groups pass on them. The testbench passes at both levels with
the coverage check, and the 23 cases of release 1.2 fail on the RTL of
release 1.1 as they must (`make cases-released`). The release is still
open: the mutant check, the deck checks and the closing and release runs
are listed under Open items.

`make signoff` builds from the main line's RTL at both levels and signs off
the main configurations `signoff/shp_part.toml` and `signoff/shp_top.toml`.
The ECO stage stays in `flow/eco/` and `tools/eco.mk` as the block's ECO
stage and is not run by `make signoff`.

## Targets and results

The table gives each target of the specification against the figure of
release 1.1, the released design. Sign-off figures come from the runs so_part15 and so_top9 of
`make signoff SIGNOFF_FLAGS=--record` at commit 6cad032, on the ECO's
configurations (excerpts in `runs/signoff_shp_part.txt` and
`runs/signoff_shp_top.txt`, figures in `runs/signoff.csv`). Own-check
figures come from `make own-checks`, `make scan-sim` and `make xprop` on
the ECO's layouts in the same run (run own_checks_9).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Done to next grant, sustained run | 19 cycles | 13 | so_part15, so_top9 |
| Grant interval, sustained run | 94 cycles | 94 | so_part15, so_top9 |
| Core clock, slow corner | 7.14 ns (140 MHz) | met, setup +0.127 ns partition, +0.142 ns top | so_part15, so_top9 |
| Hold, fast corner | 0 ns | +0.111 ns partition, +0.128 ns top | so_part15, so_top9 |
| Flat setup and hold, both levels together | 0 ns | +0.116 ns slow, +0.061 ns fast | own_checks_9 |
| Scan shift mode at 20 MHz | 0 ns | met at every corner (top setup +26.9 ns, hold +0.128 ns) | so_top9 |
| Core insertion delay and skew, flat, slow | 5.1 ns, 0.6 ns | 4.048 ns, 0.444 ns | own_checks_9 |
| Insertion delay and skew per level, slow | 2.0 and 2.8 ns, 0.25 ns | partition 1.832 and 0.236 ns, top 2.185 and 0.141 ns | own_checks_9 |
| Clock slew, every clock-tree pin | 0.6 ns | 0.337 ns partition, 0.242 ns top | own_checks_9 |
| Signal slew, slow | 1.2 ns | 1.182 ns partition, 1.177 ns top | so_part15, so_top9 |
| Hold buffers | 10% of cell area | 1.58% partition, 4.91% top | own_checks_9 |
| Static IR drop, per rail | 2% partition, 1% top (3% shared) | 0.020% partition, 0.062% top | so_part15, so_top9 |
| Die area goal | 2,180,000 and 11,500,000 um2 | 2,160,384 um2 partition, 11,373,909 um2 top | so_part15, so_top9 |
| Die aspect | 5:1 | 5.00:1 (7,541.28 x 1,508.22 um) | so_top9 |
| Partition utilization at floorplan | 52% | 51.99% (1,808.64 x 1,194.48 um) | closing run 6 |
| Power, sustained workload, typical corner | none | 40.2 mW partition, 179.0 mW block | so_part15, so_top9 |
| DRC, LVS, antennas, router markers | clean | clean at both levels | so_part15, so_top9 |
| Grade check 1 (graded views only tighten) | clean | clean, 15 views | closing run 6 |
| Grade check 2 (clock nets on their layers and rule) | clean | clean, 570 partition and 251 top nets | own_checks_9 |
| Coverage, lines and branches | 90% | 99.1% and 97.5% partition, 99.1% and 97.7% top | so_part15, so_top9 |
| Mutants caught, all and control | 85%, 70% | partition 29 of 30 and 16 of 20, top 26 of 30 and 17 of 20 | so_part15, so_top9 |
| Scan shift through every chain | every chain | 8 chains of the partition, 9 of the top (40,169 registers) | own_checks_9 |
| No unknown control output after reset | none | none, RTL and routed top | own_checks_9 |
| Cells, synthesized | planned 43,500 partition, 19,000 top | 43,739 partition (patched copy), 7,046 top | so_part15, so_top9 |

Release 1.2 is not signed off yet. Its figures so far come from the
sign-off command's logic, layout and timing groups on the layouts of run
layout_r12_2 and from its function checks (run mutants_8), as the table
below gives them.

| Target | Limit | Release 1.2, measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | setup +0.126 ns partition, +0.202 ns top | layout_r12_2 |
| Hold, every corner | 0 ns | +0.112 ns partition, +0.116 ns top | layout_r12_2 |
| Signal slew, slow | 1.164 and 1.177 ns (release target) | 0.989 ns partition, 0.953 ns top | layout_r12_2 |
| Die area goal | 2,180,000 and 11,500,000 um2 | 2,177,574 um2 partition, 11,488,400 um2 top | layout_r12_2 |
| Power, sustained workload, typical | none | 37.97 mW partition, 17.92 mW top's own logic | layout_r12_2 |
| Static IR drop | 2% partition, 1% top | 0.021% partition, 0.057% top | layout_r12_2 |
| Done to next grant, grant interval | 19 and 94 cycles | 13 and 94 | mutants_8 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | see run mutants_8 | mutants_8 |

The requirements estimate about 15,000 cells for a partition and 69,500
placed cells for the block. With `CANDIDATES` at 4, the least value that
the specification allows, the partition synthesizes to 43,478 cells and
places 54,899 standard cells (fill aside), and the top's own logic places
12,531, so the block has 232,127 placed standard cells and 17 SRAMs, more
than three times the estimate. The Issoire-SHP Specification (section 1.2) derives
where the cells go. Nothing was padded or cut to meet the estimate.

Layout figures rest on the kit's SRAM timing views, with the -55 C view
standing in at the fast corner. The top's power and IR drop count each
partition only as its Liberty view and its own run give it, so they are
estimates.

## Open items

- The top's mutant check on the release 1.2 RTL catches 25 of 30 against
  its bar of 26. Of its five survivors, two change only SRAM read enables
  in cycles whose read data no logic takes (27, 28) and one only the reset
  of a register that the reset's own cycles clear (30), which the sign-off
  command sets aside or replaces on smaller designs, but its analysis
  stopped undecided at this size. The other two are a reorder and a
  half-cycle clock shift that the manual leaves free (run mutants_8). The
  check stands as a pending row whose reason starts with `tool:`, and the
  own check `make mutant-standin` compares every top output of the bench
  with those three changes against the unchanged design.
- The gate-level simulation of the release 1.2 partition fails six of
  its twelve runs on both netlists (stream words and credits that the
  sweep and the refresh should have updated), as the RTL before the area
  passes did, while the equivalence checks prove the netlists equal to the
  RTL (run gatesim_r12_1). The cause is not found yet.
- Release 1.2 has not had its closing run (`make signoff
  SIGNOFF_FLAGS=--record` from an empty build folder), its deck checks at
  the top, its gate-level simulation, its own checks on the new layouts,
  its release runs or `make handoff`. The partition's DRC and LVS and every
  logic, layout and timing group of both levels were run on the layouts of
  run layout_r12_2.
- The testbench runs take 58 s in the partition and 53 s at the top (run
  ci_landing_9), above the 40 s of release 1.1 and the 40 s at which the
  sign-off command warns that gate-level and mutant runs grow slow. The
  cases added for the mutant check and the time boundaries account for
  most of the growth, and the landing checks take 27 minutes on an idle
  machine against the aim of 20.
- The review of release 1.2 (`doc/design_review.rst`, finding C2) found
  that the ring access budget of specification section 3.6 sums to
  322.9 ns against 320 ns, a case that release 1.1 already had. No run
  measures ring latency.
- The review of the second area pass (finding A1) found a window of about
  32 cycles around a grant in which a new class may or may not count in
  the deficit refill test. The manual now states it, and no case tests it.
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
(`CI_CORES` gives them fewer cores). A clean-clone run on the release 1.2
RTL took 1,632 s on the 15 cores of an idle machine (run ci_landing_9),
above the aim of 20 minutes, because the longer bench runs repeat for
every mutant.

`make gate-unit` runs the unit testbench of the gate schedule engine, and
`make gate-unit-before` shows it failing on the RTL of commit f2a89c8
(specification, section 11.2). Neither is part of the landing checks.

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
