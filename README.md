# Issoire-SHP

Issoire-SHP is the egress stream shaper of a 16-port Gigabit TSN bridge on
IHP SG13G2 at 140 MHz. Four identical hardened partitions (`shp_part`, four
egress ports each) and a top (`shp_top`) hold up to `CANDIDATES` frame
descriptors per port and grant a frame to the queue manager when its
stream's token bucket, its class's credit-based shaper and its port's gate
control list allow it. The block has 17 single-port SRAMs and is built for
a 20-year, 125 C mission profile.

![Routed top on the 5:1 strip](runs/shp_top_routed.png)

The picture shows the released top on its 7,541 x 1,508 um strip, with the
four routed partitions in a row and the counter memory in the north band.
`runs/shp_part_routed.png` shows one routed partition.

## Release 1.0

Release 1.0 is commit 7414b0f. Its layouts are the ones that `make signoff
SIGNOFF_FLAGS=--record` built from an empty build folder at commit 76850c9
(closing run 3, `runs/closing_3.rst`), and its hand-off views are the ones
that `make handoff` wrote at 7414b0f from that build. Commit 7414b0f
differs from 76850c9 only in the measured clock arrivals of the integration
SDC, which no sign-off check reads, and in documents and run records. The
commits after it change only documents and run records. `make signoff` and
`make handoff` rebuild the release from a clean checkout.

**Status.** The design is signed off. One `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder at commit 76850c9 gave
`SIGNOFF PASS shp_part` (29 checks, run so_part12) and `SIGNOFF PASS
shp_top` (30 checks, run so_top6), in both modes at the three corners of
the grade, with the kit's extra DRC rule decks, and every own check of the
project passed (run own_checks_6). `signoff/pending` holds no row.
`signoff run --release` passed on both levels of that build (run
release_3, `runs/signoff_release.txt`).

## Targets and results

The table gives each target of the specification against the figure of the
closing run. Sign-off figures come from the runs so_part12 and so_top6
of `make signoff SIGNOFF_FLAGS=--record` at commit 76850c9 (excerpts in
`runs/signoff_shp_part.txt` and `runs/signoff_shp_top.txt`, figures in
`runs/signoff.csv`). Own-check figures come from `make own-checks`,
`make scan-sim` and `make xprop` in the same run (run own_checks_6).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Done to next grant, sustained run | 19 cycles | 13 | so_part12, so_top6 |
| Grant interval, sustained run | 94 cycles | 94 | so_part12, so_top6 |
| Core clock, slow corner | 7.14 ns (140 MHz) | met, setup +0.267 ns partition, +0.142 ns top | so_part12, so_top6 |
| Hold, fast corner | 0 ns | +0.112 ns partition, +0.127 ns top | so_part12, so_top6 |
| Flat setup and hold, both levels together | 0 ns | +0.125 ns slow, +0.062 ns fast | own_checks_6 |
| Scan shift mode at 20 MHz | 0 ns | met at every corner (top setup +27.2 ns, hold +0.127 ns) | so_top6 |
| Core insertion delay and skew, flat, slow | 5.1 ns, 0.6 ns | 4.048 ns, 0.444 ns | own_checks_6 |
| Insertion delay and skew per level, slow | 2.0 and 2.8 ns, 0.25 ns | partition 1.831 and 0.235 ns, top 2.185 and 0.141 ns | own_checks_6 |
| Clock slew, every clock-tree pin | 0.6 ns | 0.339 ns partition, 0.242 ns top | own_checks_6 |
| Signal slew, slow | 1.2 ns | 1.164 ns partition, 1.177 ns top | so_part12, so_top6 |
| Hold buffers | 10% of cell area | 1.60% partition, 4.91% top | own_checks_6 |
| Static IR drop, per rail | 2% partition, 1% top (3% shared) | 0.020% partition, 0.062% top | so_part12, so_top6 |
| Die area goal | 2,180,000 and 11,500,000 um2 | 2,160,384 um2 partition, 11,373,909 um2 top | so_part12, so_top6 |
| Die aspect | 5:1 | 5.00:1 (7,541.28 x 1,508.22 um) | so_top6 |
| Partition utilization at floorplan | 52% | 51.99% (1,808.64 x 1,194.48 um) | closing run 3 |
| Power, sustained workload, typical corner | none | 40.1 mW partition, 178.5 mW block | so_part12, so_top6 |
| DRC, LVS, antennas, router markers | clean | clean at both levels | so_part12, so_top6 |
| Grade check 1 (graded views only tighten) | clean | clean, 15 views | closing run 3 |
| Grade check 2 (clock nets on their layers and rule) | clean | clean, 570 partition and 251 top nets | own_checks_6 |
| Coverage, lines and branches | 90% | 99.1% and 97.5% partition, 99.1% and 97.7% top | so_part12, so_top6 |
| Mutants caught, all and control | 85%, 70% | partition 27 of 30 and 15 of 20, top 26 of 30 and 15 of 20 | so_part12, so_top6 |
| Scan shift through every chain | every chain | 8 chains of the partition, 9 of the top (40,169 registers) | own_checks_6 |
| No unknown control output after reset | none | none, RTL and routed top | own_checks_6 |
| Cells, synthesized | planned 43,500 partition, 19,000 top | 43,478 partition, 7,046 top | so_part12, so_top6 |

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

## Exit criteria

Each exit criterion of the specification is mapped to its evidence in the
table below.

| Exit criterion | Evidence |
|---|---|
| Every level passes sign-off under the grade, in both modes | SIGNOFF PASS shp_part (so_part12) and shp_top (so_top6), functional and scan shift mode at the slow, typical and fast corners of the graded views; release runs in `runs/signoff_release.txt` |
| The sustained run grants all 16 ports every 94 cycles, each within 19 cycles of its transmit-done | bench check of the workload run at both levels: grant interval 94 cycles, done to grant 13 cycles (goals of so_part12 and so_top6) |
| Both grade checks are clean | grade check 1 in closing run 3 (15 views differ from the kit only by the grade), grade check 2 in own_checks_6 (no clock net off its layers or rule) |
| Routed top with its partitions, GDS and abstracts, grade set-up script, README with the final figures | `make handoff` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, manifest naming so_part12 and so_top6; `runs/closing_3.rst`), `flow/grade/`, this README |

## Open items and known weaknesses

Nothing is open at sign-off. The points below are known and were left as
they are.

- Signal slew has little margin at the slow corner: 1.177 ns against
  1.2 ns on the top's scan-enable tree (so_top6) and 1.164 ns in the
  partition (so_part12).
- The reference model and the RTL differ for a port that is enabled
  between a gate control list change request and its base time. The RTL
  keeps every gate closed until the base time, as the Issoire-SHP Interface
  and Register Manual (section 6) states, while the model applies the new list from the
  enable. No testbench run reaches that case.
- Survivors of the mutant draw are listed in the sign-off reports (4 of 30
  at the top, among them SRAM read enables and a clock-gate input).
- The top's DRC takes each partition as a black box judged by the
  partition's own run, and density was not checked at either level.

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
design, bench, coverage and mutants checks on both levels, the partition's
layout flow through placement with its floorplan and scan checks, the
equivalence proof of the placed partition against the RTL, and the sign-off
command's early check on both levels, in two lanes side by side
(`CI_CORES` gives them fewer cores). A clean-clone run took 1,134 s on the
15 cores of an idle machine at commit 73f6436 (run ci_landing_4).

`make signoff` rebuilds every level to GDS, runs the sign-off command on
the partition and the top (`SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`) and then the project's own checks. `make handoff`
writes the hand-off views of both levels (GDS, LEF, Liberty at three
corners, netlists, SPEF and SDC) with a manifest into `build/handoff`, and
`doc/integration.rst` describes them for chip integration.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface and register manual, constraints and grade, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | reference model and testbenches |
| `tests/cases/` | inputs that the project writes |
| `constraints/` | SDC by level and mode, and the integration SDC |
| `flow/` | grade set-up and layout stages |
| `checks/` | the project's own checks |
| `designs/`, `signoff/` | sign-off descriptions and configurations |
| `runs/` | run table (`runs.csv`), run records and pictures |
| `tools/` | tool-specific scripts and make includes |
