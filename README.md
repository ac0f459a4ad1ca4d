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
four routed partitions (run so_top1). `runs/shp_part_routed.png` shows the
routed partition (run so_part5), scaled down from the flow's picture
stage.

**Status.** The design is not signed off. The partition passes the whole
sign-off run (`SIGNOFF PASS shp_part`, 28 checks, run so_part5). The top
passes 25 checks of its whole run (so_top1). It misses on 75 spacing
markers of the router's checker along the partitions' north edges and on
the mutant bars, and its own clock wiring check finds one net off its
layers. Every miss is listed in `signoff/pending`. The routed top of run so_top1
was built with two changes that are not yet in the committed scripts: a
north band 110 um taller, and the partition's LEF obstruction cut back to
its die (a partition clock wire ends 0.5 um outside it and shuts in the
north pins). Without them the committed top floorplan overflows in global
route, so `make signoff` does not yet rebuild that top from a clean
checkout (run record top_route_1). RTL freeze is declared
at commit 789dae3, the last commit that changed `rtl/`. Later RTL changes
need a reason from a report, a review or a failing test.

## Targets and results

The table gives each target against the last measured figure, with the
run and the commit that made it. Sign-off figures come from the runs
excerpted in `runs/signoff_shp_part.txt` and `runs/signoff_shp_top.txt`
and recorded in `runs/signoff.csv`. Own-check figures come from
`make own-checks` on the same layouts (run own_checks_2).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Done to next grant, sustained run | 19 cycles | 13 | so_part5, so_top1 | b012b47 |
| Grant interval, sustained run | 94 cycles | 94 | so_part5, so_top1 | b012b47 |
| Partition cells, synthesized | estimate 15,000, size check 45,000 | 43,478 at `CANDIDATES` = 4 | so_part5 | 439ae4a |
| Top's own cells, synthesized | estimate 9,500 | 7,013 | so_top1 | 43d7851 |
| Partition utilization at floorplan | 52% | 52.00% (die 1,737 x 1,244 um) | so_part5 | 439ae4a |
| Die aspect | 5:1 | 5.00:1 (7,787 x 1,557 um) | so_top1 | 43d7851 |
| Partition setup and hold, sign-off | 0 ns | +0.370 ns, +0.110 ns | so_part5 | 439ae4a |
| Top setup and hold, sign-off (partition views) | 0 ns | +0.212 ns, +0.119 ns | so_top1 | 43d7851 |
| Flat setup and hold, slow and fast corner | 0 ns | +0.209 ns, +0.092 ns | own_checks_2 | 43d7851 |
| Partition insertion delay and skew, slow | 2.0 ns, 0.25 ns | 1.979 ns, 0.228 ns | own_checks_2 | 439ae4a |
| Top insertion delay and skew, slow | 2.8 ns, 0.25 ns | 2.338 ns, 0.153 ns | own_checks_2 | 43d7851 |
| Flat insertion delay and skew, slow | 5.1 ns, 0.6 ns | 4.142 ns, 0.287 ns | own_checks_2 | 43d7851 |
| Clock slew, every clock-tree pin, slow | 0.6 ns | 0.332 ns partition, 0.210 ns top | own_checks_2 | 43d7851 |
| Hold buffers | 10% of cell area | 2.22% partition, 5.33% top | own_checks_2 | 43d7851 |
| Static IR drop | 2.0% partition, 1.0% top | 0.02% partition (pins fed), met at the top | so_part5, so_top1 | 43d7851 |
| Power, sustained workload | none | 39.3 mW partition, 173.1 mW block | so_part5, so_top1 | 43d7851 |
| DRC and LVS | clean | clean at both levels | so_part5, so_top1 | 43d7851 |
| Router checker markers | 0 | 0 partition, 75 top | so_part5, so_top1 | 43d7851 |
| Grade check 1 (graded views only tighten) | clean | clean | landing checks | f78bbe9 |
| Grade check 2 (clock nets on their layers and rule) | clean | partition clean (731 nets), top 2 of 272 nets fail | own_checks_2 | 43d7851 |
| Coverage, lines and branches | 90% | 99.1% and 97.5% partition, 99.1% and 97.7% top | mutants_2 | b012b47 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 27 and 15, top 25 and 12 | so_part5, so_top1 | b012b47 |
| Scan shift through every chain | every chain | every chain of the routed partition (8) and routed top (9) | own_checks_2 | f78bbe9 |
| No unknown control output after reset | none | none, routed netlists of both levels | own_checks_2 | f78bbe9 |

Layout figures rest on the kit's SRAM timing views, with the -55 C view
standing in at the fast corner. The top's power and IR drop count each
partition only as its Liberty view and its own run give it, so they are
estimates. Flat timing is the project's own check on both netlists and
parasitics.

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
