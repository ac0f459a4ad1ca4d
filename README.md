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

## Release 1.0.1

Release 1.0.1 is commit 2d05aba. It changes the reference model, the
testbench and the documents of release 1.0. The RTL, the constraints and
the flow scripts are those of release 1.0, so the layouts and the hand-off
views are those of release 1.0. One `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder at 2d05aba (closing run 4, `runs/closing_4.rst`)
rebuilt both levels with routed DEF and merged GDS files byte for byte
those of release 1.0, and signed them off again with the new testbench.
`make handoff` on that build wrote views whose digests all equal those of
release 1.0. The commits after 2d05aba change only documents and run
records. `git checkout 2d05aba` followed by `make signoff` and `make
handoff` in an empty build folder rebuilds release 1.0.1.

**Status.** The design is signed off. Closing run 4 gave `SIGNOFF PASS
shp_part` (29 checks, run so_part13) and `SIGNOFF PASS shp_top` (30 checks,
run so_top7), in both modes at the three corners of the grade, with the
kit's extra DRC rule decks, and every own check of the project passed (run
own_checks_7). `signoff/pending` holds no row. `signoff run --release`
passed on both levels of that build (run release_4,
`runs/signoff_release.txt`).

The changes against release 1.0 are given in the table below.

| Area | Change |
|---|---|
| Reference model | A port enabled while a gate control list change is pending keeps every gate closed until `ADMIN_BASE_TIME` and then starts entry 0 of the new list, as the RTL does and the Issoire-SHP Interface and Register Manual (section 6) gives. The model had started the new list at the enable (`runs/model_enable_1.rst`). |
| Testbench runs | New run `enable`: ports enabled before, at and after the base time of a change, with and without an earlier list, disabled and enabled again before it, and a core reset between request and base time with a ring write in its first ring cycle, with `mac_gate` checked against the model in every cycle and every grant judged. `reset_ring` and `reset_ptp` are one run `reset_ring_ptp`, so the bench keeps twelve runs. |
| Testbench cases | window: `busy_until` after a done in phase with `time_ns`. gates: frames too long for the rest of an open entry held to the next window. idle: spacing of the sweep's visits in an idle bank. They catch five survivors of release 1.0 (`runs/mutants_5.rst`). |
| Documents | Manual section 6 states what an enable does in each state of a change, section 5.1 the sweep's least spacing. Specification sections 3.3, 5.2, 6.1 and 10.3 give the bus and clock distances of the built 7,541 um strip (run top_buses_1). Design review finding V1. |
| Landing checks | The top's function run takes 9 of 15 cores. The checks took 1,175 s on a clean clone (run ci_landing_5) and 1,341 s in a second run of the same code (run ci_landing_6). |

The figures that moved are given in the table below. Every layout figure
of closing run 4 equals that of closing run 3.

| Figure | Release 1.0 | Release 1.0.1 |
|---|---|---|
| Mutants, partition, all and control | 27 of 30, 15 of 20 | 29 of 30, 16 of 20 |
| Mutants, top, all and control | 26 of 30, 15 of 20 | 26 of 30, 17 of 20 |
| Testbench runs on the RTL, partition and top | 38.6 s, 38.9 s (so_part12, so_top6) | 40.2 s, 38.4 s (so_part13, so_top7) |
| Landing checks, 15 cores | 1,134 s (ci_landing_4) | 1,175 and 1,341 s (ci_landing_5, ci_landing_6) |

## Release 1.0

Release 1.0 is commit 7414b0f. Its layouts are the ones that `make signoff
SIGNOFF_FLAGS=--record` built from an empty build folder at commit 76850c9
(closing run 3, `runs/closing_3.rst`), and its hand-off views are the ones
that `make handoff` wrote at 7414b0f from that build. Commit 7414b0f
differs from 76850c9 only in the measured clock arrivals of the integration
SDC, which no sign-off check reads, and in documents and run records.
`git checkout 7414b0f` followed by `make signoff` and `make handoff` in an
empty build folder rebuilds release 1.0. Release 1.0 signed off with
`SIGNOFF PASS shp_part` (run so_part12) and `SIGNOFF PASS shp_top` (run
so_top6), every own check passing (run own_checks_6), and release runs
passing on both levels (run release_3).

## Targets and results

The table gives each target of the specification against the figure of the
closing run. Sign-off figures come from the runs so_part13 and so_top7
of `make signoff SIGNOFF_FLAGS=--record` at commit 2d05aba (excerpts in
`runs/signoff_shp_part.txt` and `runs/signoff_shp_top.txt`, figures in
`runs/signoff.csv`). Own-check figures come from `make own-checks`,
`make scan-sim` and `make xprop` in the same run (run own_checks_7).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Done to next grant, sustained run | 19 cycles | 13 | so_part13, so_top7 |
| Grant interval, sustained run | 94 cycles | 94 | so_part13, so_top7 |
| Core clock, slow corner | 7.14 ns (140 MHz) | met, setup +0.267 ns partition, +0.142 ns top | so_part13, so_top7 |
| Hold, fast corner | 0 ns | +0.112 ns partition, +0.127 ns top | so_part13, so_top7 |
| Flat setup and hold, both levels together | 0 ns | +0.125 ns slow, +0.062 ns fast | own_checks_7 |
| Scan shift mode at 20 MHz | 0 ns | met at every corner (top setup +27.2 ns, hold +0.127 ns) | so_top7 |
| Core insertion delay and skew, flat, slow | 5.1 ns, 0.6 ns | 4.048 ns, 0.444 ns | own_checks_7 |
| Insertion delay and skew per level, slow | 2.0 and 2.8 ns, 0.25 ns | partition 1.831 and 0.235 ns, top 2.185 and 0.141 ns | own_checks_7 |
| Clock slew, every clock-tree pin | 0.6 ns | 0.339 ns partition, 0.242 ns top | own_checks_7 |
| Signal slew, slow | 1.2 ns | 1.164 ns partition, 1.177 ns top | so_part13, so_top7 |
| Hold buffers | 10% of cell area | 1.60% partition, 4.91% top | own_checks_7 |
| Static IR drop, per rail | 2% partition, 1% top (3% shared) | 0.020% partition, 0.062% top | so_part13, so_top7 |
| Die area goal | 2,180,000 and 11,500,000 um2 | 2,160,384 um2 partition, 11,373,909 um2 top | so_part13, so_top7 |
| Die aspect | 5:1 | 5.00:1 (7,541.28 x 1,508.22 um) | so_top7 |
| Partition utilization at floorplan | 52% | 51.99% (1,808.64 x 1,194.48 um) | closing run 4 |
| Power, sustained workload, typical corner | none | 40.1 mW partition, 178.5 mW block | so_part13, so_top7 |
| DRC, LVS, antennas, router markers | clean | clean at both levels | so_part13, so_top7 |
| Grade check 1 (graded views only tighten) | clean | clean, 15 views | closing run 4 |
| Grade check 2 (clock nets on their layers and rule) | clean | clean, 570 partition and 251 top nets | own_checks_7 |
| Coverage, lines and branches | 90% | 99.1% and 97.5% partition, 99.1% and 97.7% top | so_part13, so_top7 |
| Mutants caught, all and control | 85%, 70% | partition 29 of 30 and 16 of 20, top 26 of 30 and 17 of 20 | so_part13, so_top7 |
| Scan shift through every chain | every chain | 8 chains of the partition, 9 of the top (40,169 registers) | own_checks_7 |
| No unknown control output after reset | none | none, RTL and routed top | own_checks_7 |
| Cells, synthesized | planned 43,500 partition, 19,000 top | 43,478 partition, 7,046 top | so_part13, so_top7 |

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
| Every level passes sign-off under the grade, in both modes | SIGNOFF PASS shp_part (so_part13) and shp_top (so_top7), functional and scan shift mode at the slow, typical and fast corners of the graded views; release runs in `runs/signoff_release.txt` |
| The sustained run grants all 16 ports every 94 cycles, each within 19 cycles of its transmit-done | bench check of the workload run at both levels: grant interval 94 cycles, done to grant 13 cycles (goals of so_part13 and so_top7) |
| Both grade checks are clean | grade check 1 in closing run 4 (15 views differ from the kit only by the grade), grade check 2 in own_checks_7 (no clock net off its layers or rule) |
| Routed top with its partitions, GDS and abstracts, grade set-up script, README with the final figures | `make handoff` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC and a manifest, every view with the digest of release 1.0; `runs/closing_4.rst`), `flow/grade/`, this README |

## Open items and known weaknesses

Nothing is open at sign-off. The points below are known and were left as
they are.

- Signal slew has little margin at the slow corner: 1.177 ns against
  1.2 ns on the top's scan-enable tree (so_top7) and 1.164 ns in the
  partition (so_part13).
- Twelve mutants survive: partition 7 of the whole draw and 96, 99, 102
  and 110 of the control draw, top 3, 18, 25 and 26 and 94, 104 and 109.
  Each changes nothing at the ports or registers, or only an order or a
  latency that the Issoire-SHP Interface and Register Manual leaves free,
  so no check of the manual's rules can catch it (`runs/mutants_5.rst`).
- A port that read entry 0 of a pending list change at an enable and is
  then disabled until after `ADMIN_BASE_TIME` restarts at its next enable
  in phase with the base time, passing through the entries since for at
  most 200 ns each. Enabled more than 2^31 ns after the end of entry 0, it
  holds entry 0 for up to 2^32 ns more. The manual (section 6) states this
  as a rule of use, the RTL is unchanged in this release, and the run
  `enable` checks the catch-up over one entry only.
- The reference model ignores a second `CONFIG_CHANGE` while one is
  pending (the RTL reads entry 0 again), does not model a rewrite of entry
  0 after it was read, and judges a grant near a list start only at the two
  ends of the start's uncertainty, so the run `enable` uses entries of at
  least 2,200 ns. No run reaches the first two cases.
- The twelve testbench runs take 40 s on the RTL at the top (35 s in the
  partition), where the sign-off command notes that gate-level and mutant
  runs grow slow.
- Three register hops of the top's buses are 2.8 to 3.3 mm long, above the
  2.5 mm of the plan, and meet timing (specification, section 5.2).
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
(`CI_CORES` gives them fewer cores). Clean-clone runs took 1,175 s and
1,341 s on the 15 cores of an idle machine with the code of commit 6cee61c
(runs ci_landing_5 and ci_landing_6), against the aim of 20 minutes.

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
