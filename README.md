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

## Release 1.1

Release 1.1 is commit 6cad032. It removes a fault of release 1.0.1
in the window judgement at a transmit-done, as a functional ECO on the
routed partition of release 1.0.1. The released RTL, testbench and flow
scripts are unchanged, so `make` still rebuilds the databases of release
1.0.1. The RTL change and the test change are patches in `eco/`
(`rtl.patch`, `tb.patch`) that `make eco-src` applies to a copy under
`build/eco/src`, and a scripted stage (`flow/eco/`, `make eco-layout`)
carries the changed logic into the routed partition. The top keeps its
layout and is joined to the new partition's views and GDS.

**The fault.** At a transmit-done the selection judges each candidate
against the room left before its gate closes, behind the frame that stays
on the wire. The need was summed in 18 bits. Two frames of 16,368 octets,
the longest that a bucket grants, need 262,428 ns, which 18 bits hold as
284 ns, so a candidate whose gate closed 140 us after the done was granted
and ran about 122 us past the close (Issoire-SHP Interface and Register
Manual, section 5.3). Any two lengths of 32,701 octets or more together
failed. The new cases of run `window` fail on the release 1.0.1 RTL
(`make eco-case-released`, record `runs/window_longest_1.rst`):

    ERROR at 159925.3 ns: grant port 0 stream 22 at 26843705513 ns: the 16368-octet frame of class 1 behind the port's frames ends at 26843967401 ns or later, after the gate close at 26843845564 ns

**The change.** The need and its compare take 19 bits (`eco/rtl.patch`,
Issoire-SHP Specification, section 13). No register, port, register field
or scan chain changes. The next state of the 16 registers
`slot_fits_done` changes, and the ECO replaces their fan-in cones: 1,742
gates of the patched netlist are carried in under new names, 428 gates of
the old cones that drive nothing else are removed, and every other cell,
the clock tree and the pins stay as they were. The specification
(section 12) now derives every arithmetic width of both levels from the
manual's extremes. The audit found two results of the manual's own credit
rules below their intent, and frame lengths that no bucket holds. All
three are kept as rules of use (see the open items).

**Status.** The design is signed off. Closing run 6, one `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder at 6cad032
(`runs/closing_6.rst`), rebuilt both levels of release 1.0.1 with the
digests of closing run 4, applied the ECO, and gave `SIGNOFF PASS
shp_part-eco` (30 checks, run so_part15) and `SIGNOFF PASS shp_top-eco`
(31 checks, run so_top9) on the ECO's configurations
(`signoff/shp_part_eco.toml`, `signoff/shp_top_eco.toml`), with their
frozen tables and ECO targets met, and every own check passed on the
ECO's layouts (run own_checks_9). `signoff run --release` passed on both
ECO configurations of that build (run release_6,
`runs/signoff_release.txt`). `signoff/pending` holds no row. Closing run 5
at 4c27011 had given the same layouts and verdicts, but `make handoff`
failed there on the times of the copied top database, which 6cad032 mends
(`runs/closing_5.rst`).

The figures before and after the ECO are given in the table below.

| Figure | Release 1.0.1 | Release 1.1 |
|---|---|---|
| Window judgement at a done | wraps for lengths of 32,701 octets or more together | right for every pair the manual allows |
| Run `window` on the release 1.0.1 RTL | passes (no case reaches the wrap) | fails with 4 errors, grants 122 us past the close |
| ECO: cells added, removed, moved, resized | . | 2,091, 428, 0, 0 (bounds 2,178, 1,637, 0, 0) |
| ECO: nets rerouted | . | 5,526 (bound 6,394) |
| Partition placed standard cells, cell area | 54,899, 1,041,538 um2 | 56,562, 1,056,932 um2 |
| Partition setup slack, slow, typical, fast | +0.267, +1.929, +2.308 ns | +0.127, +1.934, +2.314 ns |
| Partition hold slack, slow, typical, fast | +0.355, +0.204, +0.112 ns | +0.355, +0.201, +0.111 ns |
| Top setup and hold slack, slow and fast | +0.142 ns, +0.127 ns | +0.142 ns, +0.128 ns |
| Power, sustained run, typical corner, partition and block | 40.1 mW, 178.5 mW | 40.2 mW, 179.0 mW |
| Testbench runs on the RTL, partition and top | 40.2 s, 38.4 s | 37.9 s, 40.8 s |
| Mutants, partition and top, all and control | 29/30, 16/20; 26/30, 17/20 | the same draw and survivors (`runs/mutants_6.rst`) |
| Landing checks | 1,175 and 1,341 s on an idle machine | 1,228 s beside the closing run (`runs/ci_landing_7.rst`) |

To rebuild a release, check out its commit in a clean clone and run
`make signoff` and `make handoff` with an empty build folder: 2d05aba
gives release 1.0.1, and 6cad032 gives release 1.1, whose
`make signoff` rebuilds release 1.0.1 first and holds its DEF, GDS and
netlists to the digests of closing run 4 (`eco/release_1_0_1.sha256`)
before the ECO.

## Release 1.0.1

Release 1.0.1 is commit 2d05aba. It changes the reference model, the
testbench and the documents of release 1.0. The RTL, the constraints and
the flow scripts are those of release 1.0, so the layouts and the hand-off
views are those of release 1.0. One `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder at 2d05aba (closing run 4, `runs/closing_4.rst`)
rebuilt both levels with routed DEF and merged GDS files byte for byte
those of release 1.0, and signed them off again with the new testbench.
`make handoff` on that build wrote views whose digests all equal those of
release 1.0. The commits from 2d05aba to 0888d68 change only documents and
run records. `git checkout 2d05aba` followed by `make signoff` and `make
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

The table gives each target of the specification against the figure of
release 1.1. Sign-off figures come from the runs so_part15 and so_top9 of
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
| Every level passes sign-off under the grade, in both modes | SIGNOFF PASS shp_part-eco (so_part15) and shp_top-eco (so_top9) of release 1.1, functional and scan shift mode at the slow, typical and fast corners of the graded views; release runs in `runs/signoff_release.txt` |
| The sustained run grants all 16 ports every 94 cycles, each within 19 cycles of its transmit-done | bench check of the workload run at both levels: grant interval 94 cycles, done to grant 13 cycles (goals of so_part15 and so_top9) |
| Both grade checks are clean | grade check 1 in closing run 6 (15 views differ from the kit only by the grade), grade check 2 in own_checks_9 (no clock net off its layers or rule) |
| Routed top with its partitions, GDS and abstracts, grade set-up script, README with the final figures | `make handoff` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC and a manifest naming the ECO, from the layouts of release 1.1; `runs/closing_6.rst`), `flow/grade/`, this README |

## Open items and known weaknesses

Nothing is open at sign-off. The points below are known and were left as
they are.

- The width audit (specification, section 12; `runs/width_audit_1.rst`)
  found two results of the manual's own credit rules below their intent.
  Each update keeps only the floor of the accrual, and a waiting class is
  updated about every 50 ns, so an `idle_slope` below 64 accrues nothing
  and its negative credit never recovers. A class not refreshed for more
  than 524,288 ns accrues for the elapsed time modulo 524,288 ns. A frame
  of 16,369 to 16,383 octets never fits a bucket and holds its slot.
  Release 1.1 keeps all three as rules of use (manual, sections 5.1 and
  5.2; integration notes, section 6.1), because removing them changes the
  manual's rules and the class table's occupancy. No testbench run reaches
  them.
- The ECO's new cones compute the close-time difference of each port once
  more, beside the release's copy that still serves `slot_fits`, because a
  new synthesis matches the database by register names alone. The
  partition's setup slack at the slow corner falls from 0.267 ns to
  0.127 ns on these paths.
- The new cases watch a held candidate for 2 us after its judgement, so a
  wrong grant later in the same window would be judged by the model alone.
- `make sim-NAME` lacks the SRAM and cell models in its file list, and its
  pipe hides the simulator's exit status. The bench targets of
  `tools/sim.mk` serve instead.
- The lock check of the ECO's configurations compares the two locked
  limits files, since their design is the patched copy. `make lock`, in
  every landing check, compares all 42 locked files.
- Signal slew has little margin at the slow corner: 1.177 ns against
  1.2 ns on the top's scan-enable tree (so_top9) and 1.182 ns in the
  partition (so_part15), where the ECO's router moved a net of the
  scan-enable tree aside (1.164 ns in release 1.0.1).
- Twelve mutants survive: partition 7 of the whole draw and 96, 99, 102
  and 110 of the control draw, top 3, 18, 25 and 26 and 94, 104 and 109.
  Each changes nothing at the ports or registers, or only an order or a
  latency that the Issoire-SHP Interface and Register Manual leaves free,
  so no check of the manual's rules can catch it (`runs/mutants_5.rst`).
  Release 1.1 has the same draw and survivors (`runs/mutants_6.rst`).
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
- The twelve testbench runs took 37.9 s on the RTL in the partition and
  40.8 s at the top in release 1.1 (so_part15, so_top9, on a loaded
  machine), near the 40 s at which the sign-off command notes that
  gate-level and mutant runs grow slow.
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
design, bench, coverage and mutants checks on both levels of the released
design (the patched copy of release 1.1), the partition's
layout flow through placement with its floorplan and scan checks, the
equivalence proof of the placed partition against the RTL, and the sign-off
command's early check on both levels, in two lanes side by side
(`CI_CORES` gives them fewer cores). Clean-clone runs took 1,175 s and
1,341 s on the 15 cores of an idle machine with the code of release 1.0.1
(runs ci_landing_5 and ci_landing_6), and 1,228 s and 1,624 s with the code
of release 1.1 beside its closing runs (run ci_landing_7), against the aim
of 20 minutes. No idle run of release 1.1's checks was made.

`make signoff` rebuilds both levels of release 1.0.1 to GDS, holds them to
the digests of its closing run, applies the ECO of release 1.1
(`make eco-src eco-synth-part eco-layout`), runs the sign-off command on
the ECO's configurations of the partition and the top
(`signoff/shp_part_eco.toml`, `signoff/shp_top_eco.toml`;
`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`), and
then the project's own checks on the ECO's layouts and the new cases on
the RTL of release 1.0.1 (`make eco-case-released`). `make handoff` writes
the hand-off views of both levels of release 1.1 (GDS, LEF, Liberty at
three corners, netlists, SPEF and SDC) with a manifest into
`build/handoff`, and `doc/integration.rst` describes them for chip
integration.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface and register manual, constraints and grade, design review, integration notes |
| `rtl/` | the RTL of release 1.0.1, one module per file |
| `model/`, `tb/` | reference model and testbenches of release 1.0.1 |
| `eco/` | the patches of release 1.1, the registers that its ECO changes and the digests of release 1.0.1 |
| `tests/cases/` | inputs that the project writes |
| `constraints/` | SDC by level and mode, and the integration SDC |
| `flow/` | grade set-up, layout stages and the ECO stage |
| `checks/` | the project's own checks |
| `designs/`, `signoff/` | sign-off descriptions and configurations |
| `runs/` | run table (`runs.csv`), run records and pictures |
| `tools/` | tool-specific scripts and make includes |
