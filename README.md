# Issoire-SHP

Issoire-SHP is the egress stream shaper of a 16-port Gigabit TSN bridge on
IHP SG13G2 at 140 MHz. Four identical hardened partitions (`shp_part`, four
egress ports each) and a top (`shp_top`) hold up to `CANDIDATES` frame
descriptors per port and grant a frame to the queue manager when its
stream's token bucket, its class's credit-based shaper and its port's gate
control list allow it. The block has 17 single-port SRAMs and is built for
a 20-year, 125 C mission profile.

![Routed top on the 5:1 strip](runs/shp_top_routed.png)

The picture shows the routed top of the main line on its 7,579 x 1,516 um
strip (closing run 8), with the four partitions in a row and the counter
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
of a core reset is refused. The partition's outline is solved at 52.5%
utilization to stay within its die goal with the new registers (run
layout_r12_6).

`make signoff SIGNOFF_FLAGS=--record` at 74defdb (closing run 8,
`runs/closing_8.rst`), on layouts built in an empty build folder (run
layout_r12_5), gave `SIGNOFF PASS shp_part` and `SIGNOFF OPEN shp_top`.
The top's only open item is its mutant check, a pending row whose reason
starts with `tool:` (see Open items), so release 1.2 is not signed off at
the top. Every own check passed. The partition's clock skew, which closing
run 7 had left over its budget, is 0.183 ns after its tree's gated
branches were given 16x buffers (run part_skew_2), and the top's skew is
0.149 ns after its groups were balanced both ways on the routed wires
(run layout_r12_5).

## Targets and results

The table gives each target of the specification against the main line's
figures. Sign-off figures come from the runs so_part17 and so_top11 of
closing run 8 (excerpts in `runs/signoff_shp_part.txt` and
`runs/signoff_shp_top.txt`, figures in `runs/signoff.csv`), and own-check
figures from `make own-checks`, `make scan-sim` and `make xprop` in the
same run (run own_checks_11).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Done to next grant, sustained run | 19 cycles | 13 | so_part17, so_top11 |
| Grant interval, sustained run | 94 cycles | 94 | so_part17, so_top11 |
| Core clock, slow corner | 7.14 ns (140 MHz) | met, setup +0.254 ns partition, +0.250 ns top | so_part17, so_top11 |
| Hold, fast corner | 0 ns | +0.116 ns partition, +0.136 ns top | so_part17, so_top11 |
| Flat setup and hold, both levels together | 0 ns | +0.212 ns slow, +0.095 ns fast | own_checks_11 |
| Scan shift mode at 20 MHz | 0 ns | met at every corner (partition setup +25.1 ns, hold +0.116 ns) | so_part17, so_top11 |
| Core insertion delay and skew, flat, slow | 5.1 ns, 0.6 ns | 3.770 ns, 0.349 ns | own_checks_11 |
| Insertion delay and skew per level, slow | 2.0 and 2.8 ns, 0.25 ns | partition 1.793 and 0.183 ns, top 2.050 and 0.149 ns | own_checks_11 |
| Clock slew, every clock-tree pin | 0.6 ns | 0.207 ns partition, 0.179 ns top | own_checks_11 |
| Hold buffers | 10% of cell area | 1.37% partition, 6.28% top | own_checks_11 |
| Grade check 2 (clock nets on their layers and rule) | clean | clean, 555 partition and 208 top nets | own_checks_11 |
| Scan shift through every chain | every chain | 8,944 partition and 37,739 block registers on their chains | own_checks_11 |
| No unknown control output after reset | none | none, RTL and routed top | own_checks_11 |
| Signal slew, slow | 1.164 and 1.177 ns (release 1.0.1) | 1.052 ns partition, 1.096 ns top | so_part17, so_top11 |
| Static IR drop, per rail | 2% partition, 1% top (3% shared) | 0.018% partition, 0.039% top | so_part17, so_top11 |
| Die area goal | 2,180,000 and 11,500,000 um2 | 2,178,753 um2 partition, 11,488,410 um2 top | so_part17, so_top11 |
| Die aspect | 5:1 | 5.00:1 (7,579.20 x 1,515.78 um) | so_top11 |
| Power, sustained workload, typical corner | none | 37.92 mW partition, 17.27 mW top's own logic | so_part17, so_top11 |
| DRC, LVS, antennas, router markers | clean | clean at both levels, the top with the kit's extra rule decks | so_part17, so_top11 |
| Coverage, lines and branches | 90% | 99.0% and 98.0% partition, 99.0% and 98.0% top | so_part17, so_top11 |
| Mutants caught, all and control | 85%, 70% | partition 26 of 30 and 15 of 20, top 25 of 30 (open on its `tool:` row) and 14 of 20 | so_part17, so_top11 |
| Gate-level runs, synthesized and final netlists | every run | 12 runs from 4 starts on both netlists, both levels | so_part17, so_top11 |
| Cells, synthesized | planned 43,500 partition, 19,000 top | 47,751 partition, 7,067 top | so_part17, so_top11 |

The requirements estimate about 15,000 cells for a partition and 69,500
placed cells for the block. With `CANDIDATES` at 4, the least value that
the specification allows, release 1.1's partition synthesized to 43,478
cells and placed 54,899 standard cells (fill aside), and the block had
232,127 placed standard cells and 17 SRAMs, more than three times the
estimate. Release 1.2's partition synthesizes to 47,751 cells. The
Issoire-SHP Specification (section 1.2) derives where the cells go.
Nothing was padded or cut to meet the estimate.

Layout figures rest on the kit's SRAM timing views, with the -55 C view
standing in at the fast corner. The top's power and IR drop count each
partition only as its Liberty view and its own run give it, so they are
estimates. The top's own logic is its total of 169.59 mW less the
152.32 mW that the command gives its macros (the partitions' views and
the counter memory).

## Open items

- The top's mutant check catches 25 of 30 against its bar of 26 (run
  mutants_9, again in run mutants_10 and in closing run 8). Of its five
  survivors, two change only SRAM read enables in cycles whose read data
  no logic takes (27, 28) and one only the reset of a register that the
  reset's own cycles clear (30), which the sign-off command sets aside or
  replaces on smaller designs, but its analysis stopped undecided at this
  size, at a patience of 6 and again at 30. The other two (3, 16) are a
  reorder and a half-cycle clock shift that the manual leaves free. The
  check stands as a pending row whose reason starts with `tool:`, and the
  own check `make mutant-standin` compares every top output of the bench
  with those three changes against the unchanged design. While it stands,
  the top cannot reach `SIGNOFF PASS`. Its control draw passes at 14 of
  20, exactly at its bar.
- Release 1.2 has had no release runs (`signoff run --release`) and no
  `make handoff`.
- The top's clock balance on routed wires ran all four of its rounds in
  both routing stages of run layout_r12_5, so the changes of the last
  round of each are judged only by the reports and own checks that
  follow.
- An earlier build of the same layout scripts (commit 0e996ae, 8 threads)
  gave a different top: own-check skew 0.272 ns, and the south band's
  clock fork `clk_core_south_e_4_out` on 1.7 mm of Metal3 after the
  router's own antenna cure, which failed the clock-layer check. Run
  layout_r12_5 did not repeat either, and a second build of the top from
  its floorplan in another build folder, on the same partition views,
  gave the same DEF as run layout_r12_5. The cause of the difference from
  the earlier build was not found; a rebuild is judged by the own checks
  again.
- The testbench runs take 52 s in the partition and 48 s at the top
  (closing run 8), above the 40 s at which the sign-off command warns that
  gate-level and mutant runs grow slow, and the landing checks took
  1,511 s on an idle machine (run ci_landing_12) against the aim of 20
  minutes, most of it the mutant checks, which repeat the bench runs for
  every mutant.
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
aim of 20 minutes, because the longer bench runs repeat for every mutant.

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
