# Issoire-SHP

Issoire-SHP is the egress stream shaper of a 16-port Gigabit TSN bridge on
IHP SG13G2 at 140 MHz. Four identical hardened partitions (`shp_part`, four
egress ports each) and a top (`shp_top`) hold up to `CANDIDATES` frame
descriptors per port and grant a frame to the queue manager when its
stream's token bucket, its class's credit-based shaper and its port's gate
control list allow it. The block has 17 single-port SRAMs and is built for
a 20-year, 125 C mission profile.

![Routed top on the 5:1 strip](runs/shp_top_routed.png)

The picture shows the routed top on its 7,787 x 1,557 um strip with the
four routed partitions (run so_top3). `runs/shp_part_routed.png` shows the
routed partition (run so_part9), scaled down from the flow's picture
stage.

**Status.** The design is not signed off. The partition passes the whole
sign-off run (`SIGNOFF PASS shp_part`, 28 checks, run so_part9). The top
passes 26 checks of its whole run so_top3, mutants included, and
fails the electrical check on 2 pins of signal slew at the slow corner
(1.23 ns against 1.2 ns on the time bus). Its DRC and LVS were still
running when the run was stopped for landing, so they are unchecked on
this layout, and the top's sign-off figures in `runs/signoff.csv` are
those of run so_top2.
The top's repair stage now holds signal slew 10% inside its limit
(commit b09362f). Sign-off's electrical check and the project's own
checks pass on a scratch rebuild with that change (run top_slew_1), but
no whole sign-off run of that layout has been made yet. Every miss is
listed in `signoff/pending`. `make signoff` has rebuilt both levels from
an empty build folder to GDS and signed them off (runs so_part8 and
so_top2, before the clock buffer and repair changes). RTL freeze is
declared at commit 789dae3, the last commit that changed `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

The table gives each target against the last measured figure, with the
run and the commit that made it. Sign-off figures come from the runs
excerpted in `runs/signoff_shp_part.txt` and `runs/signoff_shp_top.txt`
and recorded in `runs/signoff.csv`. Own-check figures come from
`make own-checks`, `make scan-sim` and `make xprop` on the layouts of
runs so_part9 and so_top3 (run own_checks_3).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Done to next grant, sustained run | 19 cycles | 13 | so_part9, so_top3 | a64ce7a, 673ff01 |
| Grant interval, sustained run | 94 cycles | 94 | so_part9, so_top3 | a64ce7a, 673ff01 |
| Partition cells, synthesized | estimate 15,000, size check 45,000 | 43,478 at `CANDIDATES` = 4 | so_part9 | a64ce7a |
| Top's own cells, synthesized | estimate 9,500 | 7,046 | so_top3 | 673ff01 |
| Partition utilization at floorplan | 52% | 52.00% (die 1,737 x 1,244 um) | so_part9 | a64ce7a |
| Die aspect | 5:1 | 5.00:1 (7,787 x 1,557 um) | so_top3 | 673ff01 |
| Partition setup and hold, sign-off | 0 ns | +0.062 ns, +0.104 ns | so_part9 | a64ce7a |
| Top setup and hold, sign-off (partition views) | 0 ns | met, slack check 42 of 42 (so_top3); +0.259 ns, +0.107 ns on the previous partition | so_top3, so_top2 | 673ff01, 052f53e |
| Signal slew, sign-off | 1.2 ns | partition met, top 1.23 ns on 2 pins (met in top_slew_1) | so_part9, so_top3 | a64ce7a, 673ff01 |
| Flat setup and hold, slow and fast corner | 0 ns | +0.005 ns, +0.106 ns | own_checks_3 | 673ff01 |
| Partition insertion delay and skew, slow | 2.0 ns, 0.25 ns | 1.922 ns, 0.204 ns | own_checks_3 | a64ce7a |
| Top insertion delay and skew, slow | 2.8 ns, 0.25 ns | 2.448 ns, 0.186 ns | own_checks_3 | 673ff01 |
| Flat insertion delay and skew, slow | 5.1 ns, 0.6 ns | 4.269 ns, 0.326 ns | own_checks_3 | 673ff01 |
| Clock slew, every clock-tree pin, slow | 0.6 ns | 0.253 ns partition, 0.219 ns top | own_checks_3 | 673ff01 |
| Hold buffers | 10% of cell area | 1.92% partition, 7.02% top | own_checks_3 | 673ff01 |
| Static IR drop | 2.0% partition, 1.0% top | met at both levels | so_part9, so_top3 | a64ce7a, 673ff01 |
| Power, sustained workload | none | 44.5 mW partition; 170.1 mW block with the previous partition | so_part9, so_top2 | a64ce7a, 052f53e |
| DRC and LVS | clean | clean partition; top clean on the previous layout, not finished on this one | so_part9, so_top2 | a64ce7a, 052f53e |
| Router checker markers | 0 | 0 at both levels | so_part9, so_top3 | a64ce7a, 673ff01 |
| Grade check 1 (graded views only tighten) | clean | clean | landing checks | 740c1bf |
| Grade check 2 (clock nets on their layers and rule) | clean | clean, 683 partition and 267 top nets | own_checks_3 | 673ff01 |
| Coverage, lines and branches | 90% | 99.1% and 97.5% partition, 99.1% and 97.7% top | mutants_3 | e8da64f |
| Mutants caught | 26 of 30, 14 of 20 control | partition 27 and 15, top 26 and 14 | so_part9, so_top3 | a64ce7a, 673ff01 |
| Scan shift through every chain | every chain | every chain of the routed partition (8) and routed top (9) | own_checks_3 | 673ff01 |
| No unknown control output after reset | none | none, routed netlists of both levels | own_checks_3 | 673ff01 |

Layout figures rest on the kit's SRAM timing views, with the -55 C view
standing in at the fast corner. The top's power and IR drop count each
partition only as its Liberty view and its own run give it, so they are
estimates. Flat timing is the project's own check on both netlists and
parasitics. The partition of so_part9 takes 6.3 mW more than that of
so_part8, spent in the larger clock buffers that brought its skew within
budget (run part_skew_1).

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
design, bench, coverage and mutants checks on both levels, the partition's layout
flow through placement with its floorplan and scan checks, the equivalence
proof of the placed partition against the RTL, and the sign-off command's
early check on both levels. `make signoff` rebuilds every level to GDS and
runs the sign-off command and the project's own checks.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface and register manual, constraints and grade, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | reference model and testbenches |
| `tests/cases/` | inputs that the project writes |
| `constraints/` | SDC by level and mode |
| `flow/` | grade set-up and layout stages |
| `checks/` | the project's own checks |
| `designs/`, `signoff/` | sign-off descriptions and configurations |
| `runs/` | run table (`runs.csv`), run records and pictures |
| `tools/` | tool-specific scripts and make includes |
