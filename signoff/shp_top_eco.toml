# Release 1.1: the top of release 1.0.1, unchanged, joined to the
# partition after the functional ECO of the window judgement.
include = "signoff/shp_top.limits.toml"
name    = "shp_top-eco"
design  = "designs/shp_top.eco.json"

[files]
synth = "build/synth/shp_top/synth.v"
def   = "build/eco/top/final.def"
gds   = "build/eco/top/final.gds"

# ==========================================================================
# Frozen
# ==========================================================================

# The top's own layout is copied from the one that make rebuilds for
# release 1.0.1, and only the partition's views and GDS change under it.
# The sign-off command does not compare a layout with itself, and the
# top's DEF is that of release 1.0.1 byte for byte (make release-digests
# holds the rebuilt file to the digest of closing run 4), so the table
# compares the top's netlist with the released one.
[frozen]
start  = "build/top/final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the ECO changes logic inside the partition alone; the top keeps its netlist, clock tree, placement and every wire, and is joined to the new partition's views and GDS"

# ==========================================================================
# Graded corners
# ==========================================================================

[[corner]]
name = "slow_1p08V_125C"
lib  = "build/grade/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "build/grade/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "build/grade/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ==========================================================================
# Memories
# ==========================================================================

# The kit has no SRAM view at -40 C, so the -55 C view serves the fast role.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib  = { slow = "build/grade/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/grade/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib  = { slow = "build/grade/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/grade/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib  = { slow = "build/grade/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/grade/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# ==========================================================================
# Partitions
# ==========================================================================

# Each corner's view is written from its own session of the routed partition.
[[macro]]
name = "shp_part"
lef  = "build/eco/part/shp_part.lef"
gds  = "build/eco/part/final.gds"
lib  = { slow = "build/eco/part/shp_part_slow_1p08V_125C.lib", typical = "build/eco/part/shp_part_typ_1p20V_25C.lib", fast = "build/eco/part/shp_part_fast_1p32V_m40C.lib" }
report = "build/signoff/shp_part-eco/report.json"

# ==========================================================================
# Port budgets in the other mode
# ==========================================================================

# The functional budgets stand in shift mode, and the scan ports have 40% of
# their chain's clock in functional mode too.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = "qm_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "mac_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name     = "tod_*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/shp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shp_top.shift.sdc"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan, and the top's own flops join the chains ahead of the partitions' scan inputs; those inputs reach only deselected scan data pins while scan_en is 0, as the partition's own equivalence check proves at its level"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_counter.clearing", "u_ring_node.request", "u_ring_node.response_ack", "u_ring_node.response_nack", "u_time.ptp_toggle"]
reason = "ring node handshake and time-of-day toggle through two-flop synchronizers; clearing gives the core side's ready level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_wdata"]
reason = "held in the ring domain while the request is high, and loaded in the core domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.response_data"]
reason = "held in the core domain while the acknowledge is high, and loaded in the ring domain only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_time.tod_held"]
reason = "held for four PTP cycles after each toggle, and loaded in the core domain only on a change of the synchronized toggle"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
to     = ["u_part*.rst_core_n", "u_part*.rst_ring_n"]
modes  = ["func"]
reason = "each partition releases its resets through two-flop reset synchronizers of its own domains, which the partition's own crossings check judges"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ptp_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous resets, released through the two-flop reset synchronizers of their own domains"

# ==========================================================================
# Power feed points
# ==========================================================================

# The chip grid is taken to join each TopMetal2 strap of the top where one of
# its own straps crosses it, every ten pitches of the top's TopMetal1 straps
# (328 um). The lists are written from the routed layout by
# flow/top/power_sources.tcl.
[power]
sources.VDD = [
    ["TopMetal2", 162.64, 27.56], ["TopMetal2", 490.64, 27.56], ["TopMetal2", 818.64, 27.56], ["TopMetal2", 1146.64, 27.56], ["TopMetal2", 1474.64, 27.56], ["TopMetal2", 1802.64, 27.56], ["TopMetal2", 2130.64, 27.56], ["TopMetal2", 2458.64, 27.56], ["TopMetal2", 2786.64, 27.56], ["TopMetal2", 3114.64, 27.56], ["TopMetal2", 3442.64, 27.56], ["TopMetal2", 3770.64, 27.56], ["TopMetal2", 4098.64, 27.56], ["TopMetal2", 4426.64, 27.56], ["TopMetal2", 4754.64, 27.56], ["TopMetal2", 5082.64, 27.56], ["TopMetal2", 5410.64, 27.56], ["TopMetal2", 5738.64, 27.56], ["TopMetal2", 6066.64, 27.56], ["TopMetal2", 6394.64, 27.56], ["TopMetal2", 6722.64, 27.56], ["TopMetal2", 7050.64, 27.56], ["TopMetal2", 7378.64, 27.56],
    ["TopMetal2", 162.64, 87.56], ["TopMetal2", 490.64, 87.56], ["TopMetal2", 818.64, 87.56], ["TopMetal2", 1146.64, 87.56], ["TopMetal2", 1474.64, 87.56], ["TopMetal2", 1802.64, 87.56], ["TopMetal2", 2130.64, 87.56], ["TopMetal2", 2458.64, 87.56], ["TopMetal2", 2786.64, 87.56], ["TopMetal2", 3114.64, 87.56], ["TopMetal2", 3442.64, 87.56], ["TopMetal2", 3770.64, 87.56], ["TopMetal2", 4098.64, 87.56], ["TopMetal2", 4426.64, 87.56], ["TopMetal2", 4754.64, 87.56], ["TopMetal2", 5082.64, 87.56], ["TopMetal2", 5410.64, 87.56], ["TopMetal2", 5738.64, 87.56], ["TopMetal2", 6066.64, 87.56], ["TopMetal2", 6394.64, 87.56], ["TopMetal2", 6722.64, 87.56], ["TopMetal2", 7050.64, 87.56], ["TopMetal2", 7378.64, 87.56],
    ["TopMetal2", 162.64, 147.56], ["TopMetal2", 490.64, 147.56], ["TopMetal2", 818.64, 147.56], ["TopMetal2", 1146.64, 147.56], ["TopMetal2", 1474.64, 147.56], ["TopMetal2", 1802.64, 147.56], ["TopMetal2", 2130.64, 147.56], ["TopMetal2", 2458.64, 147.56], ["TopMetal2", 2786.64, 147.56], ["TopMetal2", 3114.64, 147.56], ["TopMetal2", 3442.64, 147.56], ["TopMetal2", 3770.64, 147.56], ["TopMetal2", 4098.64, 147.56], ["TopMetal2", 4426.64, 147.56], ["TopMetal2", 4754.64, 147.56], ["TopMetal2", 5082.64, 147.56], ["TopMetal2", 5410.64, 147.56], ["TopMetal2", 5738.64, 147.56], ["TopMetal2", 6066.64, 147.56], ["TopMetal2", 6394.64, 147.56], ["TopMetal2", 6722.64, 147.56], ["TopMetal2", 7050.64, 147.56], ["TopMetal2", 7378.64, 147.56],
    ["TopMetal2", 162.64, 207.56], ["TopMetal2", 490.64, 207.56], ["TopMetal2", 818.64, 207.56], ["TopMetal2", 1146.64, 207.56], ["TopMetal2", 1474.64, 207.56], ["TopMetal2", 1802.64, 207.56], ["TopMetal2", 2130.64, 207.56], ["TopMetal2", 2458.64, 207.56], ["TopMetal2", 2786.64, 207.56], ["TopMetal2", 3114.64, 207.56], ["TopMetal2", 3442.64, 207.56], ["TopMetal2", 3770.64, 207.56], ["TopMetal2", 4098.64, 207.56], ["TopMetal2", 4426.64, 207.56], ["TopMetal2", 4754.64, 207.56], ["TopMetal2", 5082.64, 207.56], ["TopMetal2", 5410.64, 207.56], ["TopMetal2", 5738.64, 207.56], ["TopMetal2", 6066.64, 207.56], ["TopMetal2", 6394.64, 207.56], ["TopMetal2", 6722.64, 207.56], ["TopMetal2", 7050.64, 207.56], ["TopMetal2", 7378.64, 207.56],
    ["TopMetal2", 162.64, 267.56], ["TopMetal2", 490.64, 267.56], ["TopMetal2", 818.64, 267.56], ["TopMetal2", 1146.64, 267.56], ["TopMetal2", 1474.64, 267.56], ["TopMetal2", 1802.64, 267.56], ["TopMetal2", 2130.64, 267.56], ["TopMetal2", 2458.64, 267.56], ["TopMetal2", 2786.64, 267.56], ["TopMetal2", 3114.64, 267.56], ["TopMetal2", 3442.64, 267.56], ["TopMetal2", 3770.64, 267.56], ["TopMetal2", 4098.64, 267.56], ["TopMetal2", 4426.64, 267.56], ["TopMetal2", 4754.64, 267.56], ["TopMetal2", 5082.64, 267.56], ["TopMetal2", 5410.64, 267.56], ["TopMetal2", 5738.64, 267.56], ["TopMetal2", 6066.64, 267.56], ["TopMetal2", 6394.64, 267.56], ["TopMetal2", 6722.64, 267.56], ["TopMetal2", 7050.64, 267.56], ["TopMetal2", 7378.64, 267.56],
    ["TopMetal2", 162.64, 327.56], ["TopMetal2", 490.64, 327.56], ["TopMetal2", 818.64, 327.56], ["TopMetal2", 1146.64, 327.56], ["TopMetal2", 1474.64, 327.56], ["TopMetal2", 1802.64, 327.56], ["TopMetal2", 2130.64, 327.56], ["TopMetal2", 2458.64, 327.56], ["TopMetal2", 2786.64, 327.56], ["TopMetal2", 3114.64, 327.56], ["TopMetal2", 3442.64, 327.56], ["TopMetal2", 3770.64, 327.56], ["TopMetal2", 4098.64, 327.56], ["TopMetal2", 4426.64, 327.56], ["TopMetal2", 4754.64, 327.56], ["TopMetal2", 5082.64, 327.56], ["TopMetal2", 5410.64, 327.56], ["TopMetal2", 5738.64, 327.56], ["TopMetal2", 6066.64, 327.56], ["TopMetal2", 6394.64, 327.56], ["TopMetal2", 6722.64, 327.56], ["TopMetal2", 7050.64, 327.56], ["TopMetal2", 7378.64, 327.56],
    ["TopMetal2", 162.64, 387.56], ["TopMetal2", 490.64, 387.56], ["TopMetal2", 818.64, 387.56], ["TopMetal2", 1146.64, 387.56], ["TopMetal2", 1474.64, 387.56], ["TopMetal2", 1802.64, 387.56], ["TopMetal2", 2130.64, 387.56], ["TopMetal2", 2458.64, 387.56], ["TopMetal2", 2786.64, 387.56], ["TopMetal2", 3114.64, 387.56], ["TopMetal2", 3442.64, 387.56], ["TopMetal2", 3770.64, 387.56], ["TopMetal2", 4098.64, 387.56], ["TopMetal2", 4426.64, 387.56], ["TopMetal2", 4754.64, 387.56], ["TopMetal2", 5082.64, 387.56], ["TopMetal2", 5410.64, 387.56], ["TopMetal2", 5738.64, 387.56], ["TopMetal2", 6066.64, 387.56], ["TopMetal2", 6394.64, 387.56], ["TopMetal2", 6722.64, 387.56], ["TopMetal2", 7050.64, 387.56], ["TopMetal2", 7378.64, 387.56],
    ["TopMetal2", 162.64, 447.56], ["TopMetal2", 490.64, 447.56], ["TopMetal2", 818.64, 447.56], ["TopMetal2", 1146.64, 447.56], ["TopMetal2", 1474.64, 447.56], ["TopMetal2", 1802.64, 447.56], ["TopMetal2", 2130.64, 447.56], ["TopMetal2", 2458.64, 447.56], ["TopMetal2", 2786.64, 447.56], ["TopMetal2", 3114.64, 447.56], ["TopMetal2", 3442.64, 447.56], ["TopMetal2", 3770.64, 447.56], ["TopMetal2", 4098.64, 447.56], ["TopMetal2", 4426.64, 447.56], ["TopMetal2", 4754.64, 447.56], ["TopMetal2", 5082.64, 447.56], ["TopMetal2", 5410.64, 447.56], ["TopMetal2", 5738.64, 447.56], ["TopMetal2", 6066.64, 447.56], ["TopMetal2", 6394.64, 447.56], ["TopMetal2", 6722.64, 447.56], ["TopMetal2", 7050.64, 447.56], ["TopMetal2", 7378.64, 447.56],
    ["TopMetal2", 162.64, 507.56], ["TopMetal2", 490.64, 507.56], ["TopMetal2", 818.64, 507.56], ["TopMetal2", 1146.64, 507.56], ["TopMetal2", 1474.64, 507.56], ["TopMetal2", 1802.64, 507.56], ["TopMetal2", 2130.64, 507.56], ["TopMetal2", 2458.64, 507.56], ["TopMetal2", 2786.64, 507.56], ["TopMetal2", 3114.64, 507.56], ["TopMetal2", 3442.64, 507.56], ["TopMetal2", 3770.64, 507.56], ["TopMetal2", 4098.64, 507.56], ["TopMetal2", 4426.64, 507.56], ["TopMetal2", 4754.64, 507.56], ["TopMetal2", 5082.64, 507.56], ["TopMetal2", 5410.64, 507.56], ["TopMetal2", 5738.64, 507.56], ["TopMetal2", 6066.64, 507.56], ["TopMetal2", 6394.64, 507.56], ["TopMetal2", 6722.64, 507.56], ["TopMetal2", 7050.64, 507.56], ["TopMetal2", 7378.64, 507.56],
    ["TopMetal2", 162.64, 567.56], ["TopMetal2", 490.64, 567.56], ["TopMetal2", 818.64, 567.56], ["TopMetal2", 1146.64, 567.56], ["TopMetal2", 1474.64, 567.56], ["TopMetal2", 1802.64, 567.56], ["TopMetal2", 2130.64, 567.56], ["TopMetal2", 2458.64, 567.56], ["TopMetal2", 2786.64, 567.56], ["TopMetal2", 3114.64, 567.56], ["TopMetal2", 3442.64, 567.56], ["TopMetal2", 3770.64, 567.56], ["TopMetal2", 4098.64, 567.56], ["TopMetal2", 4426.64, 567.56], ["TopMetal2", 4754.64, 567.56], ["TopMetal2", 5082.64, 567.56], ["TopMetal2", 5410.64, 567.56], ["TopMetal2", 5738.64, 567.56], ["TopMetal2", 6066.64, 567.56], ["TopMetal2", 6394.64, 567.56], ["TopMetal2", 6722.64, 567.56], ["TopMetal2", 7050.64, 567.56], ["TopMetal2", 7378.64, 567.56],
    ["TopMetal2", 162.64, 627.56], ["TopMetal2", 490.64, 627.56], ["TopMetal2", 818.64, 627.56], ["TopMetal2", 1146.64, 627.56], ["TopMetal2", 1474.64, 627.56], ["TopMetal2", 1802.64, 627.56], ["TopMetal2", 2130.64, 627.56], ["TopMetal2", 2458.64, 627.56], ["TopMetal2", 2786.64, 627.56], ["TopMetal2", 3114.64, 627.56], ["TopMetal2", 3442.64, 627.56], ["TopMetal2", 3770.64, 627.56], ["TopMetal2", 4098.64, 627.56], ["TopMetal2", 4426.64, 627.56], ["TopMetal2", 4754.64, 627.56], ["TopMetal2", 5082.64, 627.56], ["TopMetal2", 5410.64, 627.56], ["TopMetal2", 5738.64, 627.56], ["TopMetal2", 6066.64, 627.56], ["TopMetal2", 6394.64, 627.56], ["TopMetal2", 6722.64, 627.56], ["TopMetal2", 7050.64, 627.56], ["TopMetal2", 7378.64, 627.56],
    ["TopMetal2", 162.64, 687.56], ["TopMetal2", 490.64, 687.56], ["TopMetal2", 818.64, 687.56], ["TopMetal2", 1146.64, 687.56], ["TopMetal2", 1474.64, 687.56], ["TopMetal2", 1802.64, 687.56], ["TopMetal2", 2130.64, 687.56], ["TopMetal2", 2458.64, 687.56], ["TopMetal2", 2786.64, 687.56], ["TopMetal2", 3114.64, 687.56], ["TopMetal2", 3442.64, 687.56], ["TopMetal2", 3770.64, 687.56], ["TopMetal2", 4098.64, 687.56], ["TopMetal2", 4426.64, 687.56], ["TopMetal2", 4754.64, 687.56], ["TopMetal2", 5082.64, 687.56], ["TopMetal2", 5410.64, 687.56], ["TopMetal2", 5738.64, 687.56], ["TopMetal2", 6066.64, 687.56], ["TopMetal2", 6394.64, 687.56], ["TopMetal2", 6722.64, 687.56], ["TopMetal2", 7050.64, 687.56], ["TopMetal2", 7378.64, 687.56],
    ["TopMetal2", 162.64, 747.56], ["TopMetal2", 490.64, 747.56], ["TopMetal2", 818.64, 747.56], ["TopMetal2", 1146.64, 747.56], ["TopMetal2", 1474.64, 747.56], ["TopMetal2", 1802.64, 747.56], ["TopMetal2", 2130.64, 747.56], ["TopMetal2", 2458.64, 747.56], ["TopMetal2", 2786.64, 747.56], ["TopMetal2", 3114.64, 747.56], ["TopMetal2", 3442.64, 747.56], ["TopMetal2", 3770.64, 747.56], ["TopMetal2", 4098.64, 747.56], ["TopMetal2", 4426.64, 747.56], ["TopMetal2", 4754.64, 747.56], ["TopMetal2", 5082.64, 747.56], ["TopMetal2", 5410.64, 747.56], ["TopMetal2", 5738.64, 747.56], ["TopMetal2", 6066.64, 747.56], ["TopMetal2", 6394.64, 747.56], ["TopMetal2", 6722.64, 747.56], ["TopMetal2", 7050.64, 747.56], ["TopMetal2", 7378.64, 747.56],
    ["TopMetal2", 162.64, 807.56], ["TopMetal2", 490.64, 807.56], ["TopMetal2", 818.64, 807.56], ["TopMetal2", 1146.64, 807.56], ["TopMetal2", 1474.64, 807.56], ["TopMetal2", 1802.64, 807.56], ["TopMetal2", 2130.64, 807.56], ["TopMetal2", 2458.64, 807.56], ["TopMetal2", 2786.64, 807.56], ["TopMetal2", 3114.64, 807.56], ["TopMetal2", 3442.64, 807.56], ["TopMetal2", 3770.64, 807.56], ["TopMetal2", 4098.64, 807.56], ["TopMetal2", 4426.64, 807.56], ["TopMetal2", 4754.64, 807.56], ["TopMetal2", 5082.64, 807.56], ["TopMetal2", 5410.64, 807.56], ["TopMetal2", 5738.64, 807.56], ["TopMetal2", 6066.64, 807.56], ["TopMetal2", 6394.64, 807.56], ["TopMetal2", 6722.64, 807.56], ["TopMetal2", 7050.64, 807.56], ["TopMetal2", 7378.64, 807.56],
    ["TopMetal2", 162.64, 867.56], ["TopMetal2", 490.64, 867.56], ["TopMetal2", 818.64, 867.56], ["TopMetal2", 1146.64, 867.56], ["TopMetal2", 1474.64, 867.56], ["TopMetal2", 1802.64, 867.56], ["TopMetal2", 2130.64, 867.56], ["TopMetal2", 2458.64, 867.56], ["TopMetal2", 2786.64, 867.56], ["TopMetal2", 3114.64, 867.56], ["TopMetal2", 3442.64, 867.56], ["TopMetal2", 3770.64, 867.56], ["TopMetal2", 4098.64, 867.56], ["TopMetal2", 4426.64, 867.56], ["TopMetal2", 4754.64, 867.56], ["TopMetal2", 5082.64, 867.56], ["TopMetal2", 5410.64, 867.56], ["TopMetal2", 5738.64, 867.56], ["TopMetal2", 6066.64, 867.56], ["TopMetal2", 6394.64, 867.56], ["TopMetal2", 6722.64, 867.56], ["TopMetal2", 7050.64, 867.56], ["TopMetal2", 7378.64, 867.56],
    ["TopMetal2", 162.64, 927.56], ["TopMetal2", 490.64, 927.56], ["TopMetal2", 818.64, 927.56], ["TopMetal2", 1146.64, 927.56], ["TopMetal2", 1474.64, 927.56], ["TopMetal2", 1802.64, 927.56], ["TopMetal2", 2130.64, 927.56], ["TopMetal2", 2458.64, 927.56], ["TopMetal2", 2786.64, 927.56], ["TopMetal2", 3114.64, 927.56], ["TopMetal2", 3442.64, 927.56], ["TopMetal2", 3770.64, 927.56], ["TopMetal2", 4098.64, 927.56], ["TopMetal2", 4426.64, 927.56], ["TopMetal2", 4754.64, 927.56], ["TopMetal2", 5082.64, 927.56], ["TopMetal2", 5410.64, 927.56], ["TopMetal2", 5738.64, 927.56], ["TopMetal2", 6066.64, 927.56], ["TopMetal2", 6394.64, 927.56], ["TopMetal2", 6722.64, 927.56], ["TopMetal2", 7050.64, 927.56], ["TopMetal2", 7378.64, 927.56],
    ["TopMetal2", 162.64, 987.56], ["TopMetal2", 490.64, 987.56], ["TopMetal2", 818.64, 987.56], ["TopMetal2", 1146.64, 987.56], ["TopMetal2", 1474.64, 987.56], ["TopMetal2", 1802.64, 987.56], ["TopMetal2", 2130.64, 987.56], ["TopMetal2", 2458.64, 987.56], ["TopMetal2", 2786.64, 987.56], ["TopMetal2", 3114.64, 987.56], ["TopMetal2", 3442.64, 987.56], ["TopMetal2", 3770.64, 987.56], ["TopMetal2", 4098.64, 987.56], ["TopMetal2", 4426.64, 987.56], ["TopMetal2", 4754.64, 987.56], ["TopMetal2", 5082.64, 987.56], ["TopMetal2", 5410.64, 987.56], ["TopMetal2", 5738.64, 987.56], ["TopMetal2", 6066.64, 987.56], ["TopMetal2", 6394.64, 987.56], ["TopMetal2", 6722.64, 987.56], ["TopMetal2", 7050.64, 987.56], ["TopMetal2", 7378.64, 987.56],
    ["TopMetal2", 162.64, 1047.56], ["TopMetal2", 490.64, 1047.56], ["TopMetal2", 818.64, 1047.56], ["TopMetal2", 1146.64, 1047.56], ["TopMetal2", 1474.64, 1047.56], ["TopMetal2", 1802.64, 1047.56], ["TopMetal2", 2130.64, 1047.56], ["TopMetal2", 2458.64, 1047.56], ["TopMetal2", 2786.64, 1047.56], ["TopMetal2", 3114.64, 1047.56], ["TopMetal2", 3442.64, 1047.56], ["TopMetal2", 3770.64, 1047.56], ["TopMetal2", 4098.64, 1047.56], ["TopMetal2", 4426.64, 1047.56], ["TopMetal2", 4754.64, 1047.56], ["TopMetal2", 5082.64, 1047.56], ["TopMetal2", 5410.64, 1047.56], ["TopMetal2", 5738.64, 1047.56], ["TopMetal2", 6066.64, 1047.56], ["TopMetal2", 6394.64, 1047.56], ["TopMetal2", 6722.64, 1047.56], ["TopMetal2", 7050.64, 1047.56], ["TopMetal2", 7378.64, 1047.56],
    ["TopMetal2", 162.64, 1107.56], ["TopMetal2", 490.64, 1107.56], ["TopMetal2", 818.64, 1107.56], ["TopMetal2", 1146.64, 1107.56], ["TopMetal2", 1474.64, 1107.56], ["TopMetal2", 1802.64, 1107.56], ["TopMetal2", 2130.64, 1107.56], ["TopMetal2", 2458.64, 1107.56], ["TopMetal2", 2786.64, 1107.56], ["TopMetal2", 3114.64, 1107.56], ["TopMetal2", 3442.64, 1107.56], ["TopMetal2", 3770.64, 1107.56], ["TopMetal2", 4098.64, 1107.56], ["TopMetal2", 4426.64, 1107.56], ["TopMetal2", 4754.64, 1107.56], ["TopMetal2", 5082.64, 1107.56], ["TopMetal2", 5410.64, 1107.56], ["TopMetal2", 5738.64, 1107.56], ["TopMetal2", 6066.64, 1107.56], ["TopMetal2", 6394.64, 1107.56], ["TopMetal2", 6722.64, 1107.56], ["TopMetal2", 7050.64, 1107.56], ["TopMetal2", 7378.64, 1107.56],
    ["TopMetal2", 162.64, 1167.56], ["TopMetal2", 490.64, 1167.56], ["TopMetal2", 818.64, 1167.56], ["TopMetal2", 1146.64, 1167.56], ["TopMetal2", 1474.64, 1167.56], ["TopMetal2", 1802.64, 1167.56], ["TopMetal2", 2130.64, 1167.56], ["TopMetal2", 2458.64, 1167.56], ["TopMetal2", 2786.64, 1167.56], ["TopMetal2", 3114.64, 1167.56], ["TopMetal2", 3442.64, 1167.56], ["TopMetal2", 3770.64, 1167.56], ["TopMetal2", 4098.64, 1167.56], ["TopMetal2", 4426.64, 1167.56], ["TopMetal2", 4754.64, 1167.56], ["TopMetal2", 5082.64, 1167.56], ["TopMetal2", 5410.64, 1167.56], ["TopMetal2", 5738.64, 1167.56], ["TopMetal2", 6066.64, 1167.56], ["TopMetal2", 6394.64, 1167.56], ["TopMetal2", 6722.64, 1167.56], ["TopMetal2", 7050.64, 1167.56], ["TopMetal2", 7378.64, 1167.56],
    ["TopMetal2", 162.64, 1227.56], ["TopMetal2", 490.64, 1227.56], ["TopMetal2", 818.64, 1227.56], ["TopMetal2", 1146.64, 1227.56], ["TopMetal2", 1474.64, 1227.56], ["TopMetal2", 1802.64, 1227.56], ["TopMetal2", 2130.64, 1227.56], ["TopMetal2", 2458.64, 1227.56], ["TopMetal2", 2786.64, 1227.56], ["TopMetal2", 3114.64, 1227.56], ["TopMetal2", 3442.64, 1227.56], ["TopMetal2", 3770.64, 1227.56], ["TopMetal2", 4098.64, 1227.56], ["TopMetal2", 4426.64, 1227.56], ["TopMetal2", 4754.64, 1227.56], ["TopMetal2", 5082.64, 1227.56], ["TopMetal2", 5410.64, 1227.56], ["TopMetal2", 5738.64, 1227.56], ["TopMetal2", 6066.64, 1227.56], ["TopMetal2", 6394.64, 1227.56], ["TopMetal2", 6722.64, 1227.56], ["TopMetal2", 7050.64, 1227.56], ["TopMetal2", 7378.64, 1227.56],
    ["TopMetal2", 162.64, 1287.56], ["TopMetal2", 490.64, 1287.56], ["TopMetal2", 818.64, 1287.56], ["TopMetal2", 1146.64, 1287.56], ["TopMetal2", 1474.64, 1287.56], ["TopMetal2", 1802.64, 1287.56], ["TopMetal2", 2130.64, 1287.56], ["TopMetal2", 2458.64, 1287.56], ["TopMetal2", 2786.64, 1287.56], ["TopMetal2", 3114.64, 1287.56], ["TopMetal2", 3442.64, 1287.56], ["TopMetal2", 3770.64, 1287.56], ["TopMetal2", 4098.64, 1287.56], ["TopMetal2", 4426.64, 1287.56], ["TopMetal2", 4754.64, 1287.56], ["TopMetal2", 5082.64, 1287.56], ["TopMetal2", 5410.64, 1287.56], ["TopMetal2", 5738.64, 1287.56], ["TopMetal2", 6066.64, 1287.56], ["TopMetal2", 6394.64, 1287.56], ["TopMetal2", 6722.64, 1287.56], ["TopMetal2", 7050.64, 1287.56], ["TopMetal2", 7378.64, 1287.56],
    ["TopMetal2", 162.64, 1347.56], ["TopMetal2", 490.64, 1347.56], ["TopMetal2", 818.64, 1347.56], ["TopMetal2", 1146.64, 1347.56], ["TopMetal2", 1474.64, 1347.56], ["TopMetal2", 1802.64, 1347.56], ["TopMetal2", 2130.64, 1347.56], ["TopMetal2", 2458.64, 1347.56], ["TopMetal2", 2786.64, 1347.56], ["TopMetal2", 3114.64, 1347.56], ["TopMetal2", 3442.64, 1347.56], ["TopMetal2", 3770.64, 1347.56], ["TopMetal2", 4098.64, 1347.56], ["TopMetal2", 4426.64, 1347.56], ["TopMetal2", 4754.64, 1347.56], ["TopMetal2", 5082.64, 1347.56], ["TopMetal2", 5410.64, 1347.56], ["TopMetal2", 5738.64, 1347.56], ["TopMetal2", 6066.64, 1347.56], ["TopMetal2", 6394.64, 1347.56], ["TopMetal2", 6722.64, 1347.56], ["TopMetal2", 7050.64, 1347.56], ["TopMetal2", 7378.64, 1347.56],
    ["TopMetal2", 162.64, 1407.56], ["TopMetal2", 490.64, 1407.56], ["TopMetal2", 818.64, 1407.56], ["TopMetal2", 1146.64, 1407.56], ["TopMetal2", 1474.64, 1407.56], ["TopMetal2", 1802.64, 1407.56], ["TopMetal2", 2130.64, 1407.56], ["TopMetal2", 2458.64, 1407.56], ["TopMetal2", 2786.64, 1407.56], ["TopMetal2", 3114.64, 1407.56], ["TopMetal2", 3442.64, 1407.56], ["TopMetal2", 3770.64, 1407.56], ["TopMetal2", 4098.64, 1407.56], ["TopMetal2", 4426.64, 1407.56], ["TopMetal2", 4754.64, 1407.56], ["TopMetal2", 5082.64, 1407.56], ["TopMetal2", 5410.64, 1407.56], ["TopMetal2", 5738.64, 1407.56], ["TopMetal2", 6066.64, 1407.56], ["TopMetal2", 6394.64, 1407.56], ["TopMetal2", 6722.64, 1407.56], ["TopMetal2", 7050.64, 1407.56], ["TopMetal2", 7378.64, 1407.56],
    ["TopMetal2", 162.64, 1467.56], ["TopMetal2", 490.64, 1467.56], ["TopMetal2", 818.64, 1467.56], ["TopMetal2", 1146.64, 1467.56], ["TopMetal2", 1474.64, 1467.56], ["TopMetal2", 1802.64, 1467.56], ["TopMetal2", 2130.64, 1467.56], ["TopMetal2", 2458.64, 1467.56], ["TopMetal2", 2786.64, 1467.56], ["TopMetal2", 3114.64, 1467.56], ["TopMetal2", 3442.64, 1467.56], ["TopMetal2", 3770.64, 1467.56], ["TopMetal2", 4098.64, 1467.56], ["TopMetal2", 4426.64, 1467.56], ["TopMetal2", 4754.64, 1467.56], ["TopMetal2", 5082.64, 1467.56], ["TopMetal2", 5410.64, 1467.56], ["TopMetal2", 5738.64, 1467.56], ["TopMetal2", 6066.64, 1467.56], ["TopMetal2", 6394.64, 1467.56], ["TopMetal2", 6722.64, 1467.56], ["TopMetal2", 7050.64, 1467.56], ["TopMetal2", 7378.64, 1467.56],
]
sources.VSS = [
    ["TopMetal2", 162.64, 11.56], ["TopMetal2", 490.64, 11.56], ["TopMetal2", 818.64, 11.56], ["TopMetal2", 1146.64, 11.56], ["TopMetal2", 1474.64, 11.56], ["TopMetal2", 1802.64, 11.56], ["TopMetal2", 2130.64, 11.56], ["TopMetal2", 2458.64, 11.56], ["TopMetal2", 2786.64, 11.56], ["TopMetal2", 3114.64, 11.56], ["TopMetal2", 3442.64, 11.56], ["TopMetal2", 3770.64, 11.56], ["TopMetal2", 4098.64, 11.56], ["TopMetal2", 4426.64, 11.56], ["TopMetal2", 4754.64, 11.56], ["TopMetal2", 5082.64, 11.56], ["TopMetal2", 5410.64, 11.56], ["TopMetal2", 5738.64, 11.56], ["TopMetal2", 6066.64, 11.56], ["TopMetal2", 6394.64, 11.56], ["TopMetal2", 6722.64, 11.56], ["TopMetal2", 7050.64, 11.56], ["TopMetal2", 7378.64, 11.56],
    ["TopMetal2", 162.64, 71.56], ["TopMetal2", 490.64, 71.56], ["TopMetal2", 818.64, 71.56], ["TopMetal2", 1146.64, 71.56], ["TopMetal2", 1474.64, 71.56], ["TopMetal2", 1802.64, 71.56], ["TopMetal2", 2130.64, 71.56], ["TopMetal2", 2458.64, 71.56], ["TopMetal2", 2786.64, 71.56], ["TopMetal2", 3114.64, 71.56], ["TopMetal2", 3442.64, 71.56], ["TopMetal2", 3770.64, 71.56], ["TopMetal2", 4098.64, 71.56], ["TopMetal2", 4426.64, 71.56], ["TopMetal2", 4754.64, 71.56], ["TopMetal2", 5082.64, 71.56], ["TopMetal2", 5410.64, 71.56], ["TopMetal2", 5738.64, 71.56], ["TopMetal2", 6066.64, 71.56], ["TopMetal2", 6394.64, 71.56], ["TopMetal2", 6722.64, 71.56], ["TopMetal2", 7050.64, 71.56], ["TopMetal2", 7378.64, 71.56],
    ["TopMetal2", 162.64, 131.56], ["TopMetal2", 490.64, 131.56], ["TopMetal2", 818.64, 131.56], ["TopMetal2", 1146.64, 131.56], ["TopMetal2", 1474.64, 131.56], ["TopMetal2", 1802.64, 131.56], ["TopMetal2", 2130.64, 131.56], ["TopMetal2", 2458.64, 131.56], ["TopMetal2", 2786.64, 131.56], ["TopMetal2", 3114.64, 131.56], ["TopMetal2", 3442.64, 131.56], ["TopMetal2", 3770.64, 131.56], ["TopMetal2", 4098.64, 131.56], ["TopMetal2", 4426.64, 131.56], ["TopMetal2", 4754.64, 131.56], ["TopMetal2", 5082.64, 131.56], ["TopMetal2", 5410.64, 131.56], ["TopMetal2", 5738.64, 131.56], ["TopMetal2", 6066.64, 131.56], ["TopMetal2", 6394.64, 131.56], ["TopMetal2", 6722.64, 131.56], ["TopMetal2", 7050.64, 131.56], ["TopMetal2", 7378.64, 131.56],
    ["TopMetal2", 162.64, 191.56], ["TopMetal2", 490.64, 191.56], ["TopMetal2", 818.64, 191.56], ["TopMetal2", 1146.64, 191.56], ["TopMetal2", 1474.64, 191.56], ["TopMetal2", 1802.64, 191.56], ["TopMetal2", 2130.64, 191.56], ["TopMetal2", 2458.64, 191.56], ["TopMetal2", 2786.64, 191.56], ["TopMetal2", 3114.64, 191.56], ["TopMetal2", 3442.64, 191.56], ["TopMetal2", 3770.64, 191.56], ["TopMetal2", 4098.64, 191.56], ["TopMetal2", 4426.64, 191.56], ["TopMetal2", 4754.64, 191.56], ["TopMetal2", 5082.64, 191.56], ["TopMetal2", 5410.64, 191.56], ["TopMetal2", 5738.64, 191.56], ["TopMetal2", 6066.64, 191.56], ["TopMetal2", 6394.64, 191.56], ["TopMetal2", 6722.64, 191.56], ["TopMetal2", 7050.64, 191.56], ["TopMetal2", 7378.64, 191.56],
    ["TopMetal2", 162.64, 251.56], ["TopMetal2", 490.64, 251.56], ["TopMetal2", 818.64, 251.56], ["TopMetal2", 1146.64, 251.56], ["TopMetal2", 1474.64, 251.56], ["TopMetal2", 1802.64, 251.56], ["TopMetal2", 2130.64, 251.56], ["TopMetal2", 2458.64, 251.56], ["TopMetal2", 2786.64, 251.56], ["TopMetal2", 3114.64, 251.56], ["TopMetal2", 3442.64, 251.56], ["TopMetal2", 3770.64, 251.56], ["TopMetal2", 4098.64, 251.56], ["TopMetal2", 4426.64, 251.56], ["TopMetal2", 4754.64, 251.56], ["TopMetal2", 5082.64, 251.56], ["TopMetal2", 5410.64, 251.56], ["TopMetal2", 5738.64, 251.56], ["TopMetal2", 6066.64, 251.56], ["TopMetal2", 6394.64, 251.56], ["TopMetal2", 6722.64, 251.56], ["TopMetal2", 7050.64, 251.56], ["TopMetal2", 7378.64, 251.56],
    ["TopMetal2", 162.64, 311.56], ["TopMetal2", 490.64, 311.56], ["TopMetal2", 818.64, 311.56], ["TopMetal2", 1146.64, 311.56], ["TopMetal2", 1474.64, 311.56], ["TopMetal2", 1802.64, 311.56], ["TopMetal2", 2130.64, 311.56], ["TopMetal2", 2458.64, 311.56], ["TopMetal2", 2786.64, 311.56], ["TopMetal2", 3114.64, 311.56], ["TopMetal2", 3442.64, 311.56], ["TopMetal2", 3770.64, 311.56], ["TopMetal2", 4098.64, 311.56], ["TopMetal2", 4426.64, 311.56], ["TopMetal2", 4754.64, 311.56], ["TopMetal2", 5082.64, 311.56], ["TopMetal2", 5410.64, 311.56], ["TopMetal2", 5738.64, 311.56], ["TopMetal2", 6066.64, 311.56], ["TopMetal2", 6394.64, 311.56], ["TopMetal2", 6722.64, 311.56], ["TopMetal2", 7050.64, 311.56], ["TopMetal2", 7378.64, 311.56],
    ["TopMetal2", 162.64, 371.56], ["TopMetal2", 490.64, 371.56], ["TopMetal2", 818.64, 371.56], ["TopMetal2", 1146.64, 371.56], ["TopMetal2", 1474.64, 371.56], ["TopMetal2", 1802.64, 371.56], ["TopMetal2", 2130.64, 371.56], ["TopMetal2", 2458.64, 371.56], ["TopMetal2", 2786.64, 371.56], ["TopMetal2", 3114.64, 371.56], ["TopMetal2", 3442.64, 371.56], ["TopMetal2", 3770.64, 371.56], ["TopMetal2", 4098.64, 371.56], ["TopMetal2", 4426.64, 371.56], ["TopMetal2", 4754.64, 371.56], ["TopMetal2", 5082.64, 371.56], ["TopMetal2", 5410.64, 371.56], ["TopMetal2", 5738.64, 371.56], ["TopMetal2", 6066.64, 371.56], ["TopMetal2", 6394.64, 371.56], ["TopMetal2", 6722.64, 371.56], ["TopMetal2", 7050.64, 371.56], ["TopMetal2", 7378.64, 371.56],
    ["TopMetal2", 162.64, 431.56], ["TopMetal2", 490.64, 431.56], ["TopMetal2", 818.64, 431.56], ["TopMetal2", 1146.64, 431.56], ["TopMetal2", 1474.64, 431.56], ["TopMetal2", 1802.64, 431.56], ["TopMetal2", 2130.64, 431.56], ["TopMetal2", 2458.64, 431.56], ["TopMetal2", 2786.64, 431.56], ["TopMetal2", 3114.64, 431.56], ["TopMetal2", 3442.64, 431.56], ["TopMetal2", 3770.64, 431.56], ["TopMetal2", 4098.64, 431.56], ["TopMetal2", 4426.64, 431.56], ["TopMetal2", 4754.64, 431.56], ["TopMetal2", 5082.64, 431.56], ["TopMetal2", 5410.64, 431.56], ["TopMetal2", 5738.64, 431.56], ["TopMetal2", 6066.64, 431.56], ["TopMetal2", 6394.64, 431.56], ["TopMetal2", 6722.64, 431.56], ["TopMetal2", 7050.64, 431.56], ["TopMetal2", 7378.64, 431.56],
    ["TopMetal2", 162.64, 491.56], ["TopMetal2", 490.64, 491.56], ["TopMetal2", 818.64, 491.56], ["TopMetal2", 1146.64, 491.56], ["TopMetal2", 1474.64, 491.56], ["TopMetal2", 1802.64, 491.56], ["TopMetal2", 2130.64, 491.56], ["TopMetal2", 2458.64, 491.56], ["TopMetal2", 2786.64, 491.56], ["TopMetal2", 3114.64, 491.56], ["TopMetal2", 3442.64, 491.56], ["TopMetal2", 3770.64, 491.56], ["TopMetal2", 4098.64, 491.56], ["TopMetal2", 4426.64, 491.56], ["TopMetal2", 4754.64, 491.56], ["TopMetal2", 5082.64, 491.56], ["TopMetal2", 5410.64, 491.56], ["TopMetal2", 5738.64, 491.56], ["TopMetal2", 6066.64, 491.56], ["TopMetal2", 6394.64, 491.56], ["TopMetal2", 6722.64, 491.56], ["TopMetal2", 7050.64, 491.56], ["TopMetal2", 7378.64, 491.56],
    ["TopMetal2", 162.64, 551.56], ["TopMetal2", 490.64, 551.56], ["TopMetal2", 818.64, 551.56], ["TopMetal2", 1146.64, 551.56], ["TopMetal2", 1474.64, 551.56], ["TopMetal2", 1802.64, 551.56], ["TopMetal2", 2130.64, 551.56], ["TopMetal2", 2458.64, 551.56], ["TopMetal2", 2786.64, 551.56], ["TopMetal2", 3114.64, 551.56], ["TopMetal2", 3442.64, 551.56], ["TopMetal2", 3770.64, 551.56], ["TopMetal2", 4098.64, 551.56], ["TopMetal2", 4426.64, 551.56], ["TopMetal2", 4754.64, 551.56], ["TopMetal2", 5082.64, 551.56], ["TopMetal2", 5410.64, 551.56], ["TopMetal2", 5738.64, 551.56], ["TopMetal2", 6066.64, 551.56], ["TopMetal2", 6394.64, 551.56], ["TopMetal2", 6722.64, 551.56], ["TopMetal2", 7050.64, 551.56], ["TopMetal2", 7378.64, 551.56],
    ["TopMetal2", 162.64, 611.56], ["TopMetal2", 490.64, 611.56], ["TopMetal2", 818.64, 611.56], ["TopMetal2", 1146.64, 611.56], ["TopMetal2", 1474.64, 611.56], ["TopMetal2", 1802.64, 611.56], ["TopMetal2", 2130.64, 611.56], ["TopMetal2", 2458.64, 611.56], ["TopMetal2", 2786.64, 611.56], ["TopMetal2", 3114.64, 611.56], ["TopMetal2", 3442.64, 611.56], ["TopMetal2", 3770.64, 611.56], ["TopMetal2", 4098.64, 611.56], ["TopMetal2", 4426.64, 611.56], ["TopMetal2", 4754.64, 611.56], ["TopMetal2", 5082.64, 611.56], ["TopMetal2", 5410.64, 611.56], ["TopMetal2", 5738.64, 611.56], ["TopMetal2", 6066.64, 611.56], ["TopMetal2", 6394.64, 611.56], ["TopMetal2", 6722.64, 611.56], ["TopMetal2", 7050.64, 611.56], ["TopMetal2", 7378.64, 611.56],
    ["TopMetal2", 162.64, 671.56], ["TopMetal2", 490.64, 671.56], ["TopMetal2", 818.64, 671.56], ["TopMetal2", 1146.64, 671.56], ["TopMetal2", 1474.64, 671.56], ["TopMetal2", 1802.64, 671.56], ["TopMetal2", 2130.64, 671.56], ["TopMetal2", 2458.64, 671.56], ["TopMetal2", 2786.64, 671.56], ["TopMetal2", 3114.64, 671.56], ["TopMetal2", 3442.64, 671.56], ["TopMetal2", 3770.64, 671.56], ["TopMetal2", 4098.64, 671.56], ["TopMetal2", 4426.64, 671.56], ["TopMetal2", 4754.64, 671.56], ["TopMetal2", 5082.64, 671.56], ["TopMetal2", 5410.64, 671.56], ["TopMetal2", 5738.64, 671.56], ["TopMetal2", 6066.64, 671.56], ["TopMetal2", 6394.64, 671.56], ["TopMetal2", 6722.64, 671.56], ["TopMetal2", 7050.64, 671.56], ["TopMetal2", 7378.64, 671.56],
    ["TopMetal2", 162.64, 731.56], ["TopMetal2", 490.64, 731.56], ["TopMetal2", 818.64, 731.56], ["TopMetal2", 1146.64, 731.56], ["TopMetal2", 1474.64, 731.56], ["TopMetal2", 1802.64, 731.56], ["TopMetal2", 2130.64, 731.56], ["TopMetal2", 2458.64, 731.56], ["TopMetal2", 2786.64, 731.56], ["TopMetal2", 3114.64, 731.56], ["TopMetal2", 3442.64, 731.56], ["TopMetal2", 3770.64, 731.56], ["TopMetal2", 4098.64, 731.56], ["TopMetal2", 4426.64, 731.56], ["TopMetal2", 4754.64, 731.56], ["TopMetal2", 5082.64, 731.56], ["TopMetal2", 5410.64, 731.56], ["TopMetal2", 5738.64, 731.56], ["TopMetal2", 6066.64, 731.56], ["TopMetal2", 6394.64, 731.56], ["TopMetal2", 6722.64, 731.56], ["TopMetal2", 7050.64, 731.56], ["TopMetal2", 7378.64, 731.56],
    ["TopMetal2", 162.64, 791.56], ["TopMetal2", 490.64, 791.56], ["TopMetal2", 818.64, 791.56], ["TopMetal2", 1146.64, 791.56], ["TopMetal2", 1474.64, 791.56], ["TopMetal2", 1802.64, 791.56], ["TopMetal2", 2130.64, 791.56], ["TopMetal2", 2458.64, 791.56], ["TopMetal2", 2786.64, 791.56], ["TopMetal2", 3114.64, 791.56], ["TopMetal2", 3442.64, 791.56], ["TopMetal2", 3770.64, 791.56], ["TopMetal2", 4098.64, 791.56], ["TopMetal2", 4426.64, 791.56], ["TopMetal2", 4754.64, 791.56], ["TopMetal2", 5082.64, 791.56], ["TopMetal2", 5410.64, 791.56], ["TopMetal2", 5738.64, 791.56], ["TopMetal2", 6066.64, 791.56], ["TopMetal2", 6394.64, 791.56], ["TopMetal2", 6722.64, 791.56], ["TopMetal2", 7050.64, 791.56], ["TopMetal2", 7378.64, 791.56],
    ["TopMetal2", 162.64, 851.56], ["TopMetal2", 490.64, 851.56], ["TopMetal2", 818.64, 851.56], ["TopMetal2", 1146.64, 851.56], ["TopMetal2", 1474.64, 851.56], ["TopMetal2", 1802.64, 851.56], ["TopMetal2", 2130.64, 851.56], ["TopMetal2", 2458.64, 851.56], ["TopMetal2", 2786.64, 851.56], ["TopMetal2", 3114.64, 851.56], ["TopMetal2", 3442.64, 851.56], ["TopMetal2", 3770.64, 851.56], ["TopMetal2", 4098.64, 851.56], ["TopMetal2", 4426.64, 851.56], ["TopMetal2", 4754.64, 851.56], ["TopMetal2", 5082.64, 851.56], ["TopMetal2", 5410.64, 851.56], ["TopMetal2", 5738.64, 851.56], ["TopMetal2", 6066.64, 851.56], ["TopMetal2", 6394.64, 851.56], ["TopMetal2", 6722.64, 851.56], ["TopMetal2", 7050.64, 851.56], ["TopMetal2", 7378.64, 851.56],
    ["TopMetal2", 162.64, 911.56], ["TopMetal2", 490.64, 911.56], ["TopMetal2", 818.64, 911.56], ["TopMetal2", 1146.64, 911.56], ["TopMetal2", 1474.64, 911.56], ["TopMetal2", 1802.64, 911.56], ["TopMetal2", 2130.64, 911.56], ["TopMetal2", 2458.64, 911.56], ["TopMetal2", 2786.64, 911.56], ["TopMetal2", 3114.64, 911.56], ["TopMetal2", 3442.64, 911.56], ["TopMetal2", 3770.64, 911.56], ["TopMetal2", 4098.64, 911.56], ["TopMetal2", 4426.64, 911.56], ["TopMetal2", 4754.64, 911.56], ["TopMetal2", 5082.64, 911.56], ["TopMetal2", 5410.64, 911.56], ["TopMetal2", 5738.64, 911.56], ["TopMetal2", 6066.64, 911.56], ["TopMetal2", 6394.64, 911.56], ["TopMetal2", 6722.64, 911.56], ["TopMetal2", 7050.64, 911.56], ["TopMetal2", 7378.64, 911.56],
    ["TopMetal2", 162.64, 971.56], ["TopMetal2", 490.64, 971.56], ["TopMetal2", 818.64, 971.56], ["TopMetal2", 1146.64, 971.56], ["TopMetal2", 1474.64, 971.56], ["TopMetal2", 1802.64, 971.56], ["TopMetal2", 2130.64, 971.56], ["TopMetal2", 2458.64, 971.56], ["TopMetal2", 2786.64, 971.56], ["TopMetal2", 3114.64, 971.56], ["TopMetal2", 3442.64, 971.56], ["TopMetal2", 3770.64, 971.56], ["TopMetal2", 4098.64, 971.56], ["TopMetal2", 4426.64, 971.56], ["TopMetal2", 4754.64, 971.56], ["TopMetal2", 5082.64, 971.56], ["TopMetal2", 5410.64, 971.56], ["TopMetal2", 5738.64, 971.56], ["TopMetal2", 6066.64, 971.56], ["TopMetal2", 6394.64, 971.56], ["TopMetal2", 6722.64, 971.56], ["TopMetal2", 7050.64, 971.56], ["TopMetal2", 7378.64, 971.56],
    ["TopMetal2", 162.64, 1031.56], ["TopMetal2", 490.64, 1031.56], ["TopMetal2", 818.64, 1031.56], ["TopMetal2", 1146.64, 1031.56], ["TopMetal2", 1474.64, 1031.56], ["TopMetal2", 1802.64, 1031.56], ["TopMetal2", 2130.64, 1031.56], ["TopMetal2", 2458.64, 1031.56], ["TopMetal2", 2786.64, 1031.56], ["TopMetal2", 3114.64, 1031.56], ["TopMetal2", 3442.64, 1031.56], ["TopMetal2", 3770.64, 1031.56], ["TopMetal2", 4098.64, 1031.56], ["TopMetal2", 4426.64, 1031.56], ["TopMetal2", 4754.64, 1031.56], ["TopMetal2", 5082.64, 1031.56], ["TopMetal2", 5410.64, 1031.56], ["TopMetal2", 5738.64, 1031.56], ["TopMetal2", 6066.64, 1031.56], ["TopMetal2", 6394.64, 1031.56], ["TopMetal2", 6722.64, 1031.56], ["TopMetal2", 7050.64, 1031.56], ["TopMetal2", 7378.64, 1031.56],
    ["TopMetal2", 162.64, 1091.56], ["TopMetal2", 490.64, 1091.56], ["TopMetal2", 818.64, 1091.56], ["TopMetal2", 1146.64, 1091.56], ["TopMetal2", 1474.64, 1091.56], ["TopMetal2", 1802.64, 1091.56], ["TopMetal2", 2130.64, 1091.56], ["TopMetal2", 2458.64, 1091.56], ["TopMetal2", 2786.64, 1091.56], ["TopMetal2", 3114.64, 1091.56], ["TopMetal2", 3442.64, 1091.56], ["TopMetal2", 3770.64, 1091.56], ["TopMetal2", 4098.64, 1091.56], ["TopMetal2", 4426.64, 1091.56], ["TopMetal2", 4754.64, 1091.56], ["TopMetal2", 5082.64, 1091.56], ["TopMetal2", 5410.64, 1091.56], ["TopMetal2", 5738.64, 1091.56], ["TopMetal2", 6066.64, 1091.56], ["TopMetal2", 6394.64, 1091.56], ["TopMetal2", 6722.64, 1091.56], ["TopMetal2", 7050.64, 1091.56], ["TopMetal2", 7378.64, 1091.56],
    ["TopMetal2", 162.64, 1151.56], ["TopMetal2", 490.64, 1151.56], ["TopMetal2", 818.64, 1151.56], ["TopMetal2", 1146.64, 1151.56], ["TopMetal2", 1474.64, 1151.56], ["TopMetal2", 1802.64, 1151.56], ["TopMetal2", 2130.64, 1151.56], ["TopMetal2", 2458.64, 1151.56], ["TopMetal2", 2786.64, 1151.56], ["TopMetal2", 3114.64, 1151.56], ["TopMetal2", 3442.64, 1151.56], ["TopMetal2", 3770.64, 1151.56], ["TopMetal2", 4098.64, 1151.56], ["TopMetal2", 4426.64, 1151.56], ["TopMetal2", 4754.64, 1151.56], ["TopMetal2", 5082.64, 1151.56], ["TopMetal2", 5410.64, 1151.56], ["TopMetal2", 5738.64, 1151.56], ["TopMetal2", 6066.64, 1151.56], ["TopMetal2", 6394.64, 1151.56], ["TopMetal2", 6722.64, 1151.56], ["TopMetal2", 7050.64, 1151.56], ["TopMetal2", 7378.64, 1151.56],
    ["TopMetal2", 162.64, 1211.56], ["TopMetal2", 490.64, 1211.56], ["TopMetal2", 818.64, 1211.56], ["TopMetal2", 1146.64, 1211.56], ["TopMetal2", 1474.64, 1211.56], ["TopMetal2", 1802.64, 1211.56], ["TopMetal2", 2130.64, 1211.56], ["TopMetal2", 2458.64, 1211.56], ["TopMetal2", 2786.64, 1211.56], ["TopMetal2", 3114.64, 1211.56], ["TopMetal2", 3442.64, 1211.56], ["TopMetal2", 3770.64, 1211.56], ["TopMetal2", 4098.64, 1211.56], ["TopMetal2", 4426.64, 1211.56], ["TopMetal2", 4754.64, 1211.56], ["TopMetal2", 5082.64, 1211.56], ["TopMetal2", 5410.64, 1211.56], ["TopMetal2", 5738.64, 1211.56], ["TopMetal2", 6066.64, 1211.56], ["TopMetal2", 6394.64, 1211.56], ["TopMetal2", 6722.64, 1211.56], ["TopMetal2", 7050.64, 1211.56], ["TopMetal2", 7378.64, 1211.56],
    ["TopMetal2", 162.64, 1271.56], ["TopMetal2", 490.64, 1271.56], ["TopMetal2", 818.64, 1271.56], ["TopMetal2", 1146.64, 1271.56], ["TopMetal2", 1474.64, 1271.56], ["TopMetal2", 1802.64, 1271.56], ["TopMetal2", 2130.64, 1271.56], ["TopMetal2", 2458.64, 1271.56], ["TopMetal2", 2786.64, 1271.56], ["TopMetal2", 3114.64, 1271.56], ["TopMetal2", 3442.64, 1271.56], ["TopMetal2", 3770.64, 1271.56], ["TopMetal2", 4098.64, 1271.56], ["TopMetal2", 4426.64, 1271.56], ["TopMetal2", 4754.64, 1271.56], ["TopMetal2", 5082.64, 1271.56], ["TopMetal2", 5410.64, 1271.56], ["TopMetal2", 5738.64, 1271.56], ["TopMetal2", 6066.64, 1271.56], ["TopMetal2", 6394.64, 1271.56], ["TopMetal2", 6722.64, 1271.56], ["TopMetal2", 7050.64, 1271.56], ["TopMetal2", 7378.64, 1271.56],
    ["TopMetal2", 162.64, 1331.56], ["TopMetal2", 490.64, 1331.56], ["TopMetal2", 818.64, 1331.56], ["TopMetal2", 1146.64, 1331.56], ["TopMetal2", 1474.64, 1331.56], ["TopMetal2", 1802.64, 1331.56], ["TopMetal2", 2130.64, 1331.56], ["TopMetal2", 2458.64, 1331.56], ["TopMetal2", 2786.64, 1331.56], ["TopMetal2", 3114.64, 1331.56], ["TopMetal2", 3442.64, 1331.56], ["TopMetal2", 3770.64, 1331.56], ["TopMetal2", 4098.64, 1331.56], ["TopMetal2", 4426.64, 1331.56], ["TopMetal2", 4754.64, 1331.56], ["TopMetal2", 5082.64, 1331.56], ["TopMetal2", 5410.64, 1331.56], ["TopMetal2", 5738.64, 1331.56], ["TopMetal2", 6066.64, 1331.56], ["TopMetal2", 6394.64, 1331.56], ["TopMetal2", 6722.64, 1331.56], ["TopMetal2", 7050.64, 1331.56], ["TopMetal2", 7378.64, 1331.56],
    ["TopMetal2", 162.64, 1391.56], ["TopMetal2", 490.64, 1391.56], ["TopMetal2", 818.64, 1391.56], ["TopMetal2", 1146.64, 1391.56], ["TopMetal2", 1474.64, 1391.56], ["TopMetal2", 1802.64, 1391.56], ["TopMetal2", 2130.64, 1391.56], ["TopMetal2", 2458.64, 1391.56], ["TopMetal2", 2786.64, 1391.56], ["TopMetal2", 3114.64, 1391.56], ["TopMetal2", 3442.64, 1391.56], ["TopMetal2", 3770.64, 1391.56], ["TopMetal2", 4098.64, 1391.56], ["TopMetal2", 4426.64, 1391.56], ["TopMetal2", 4754.64, 1391.56], ["TopMetal2", 5082.64, 1391.56], ["TopMetal2", 5410.64, 1391.56], ["TopMetal2", 5738.64, 1391.56], ["TopMetal2", 6066.64, 1391.56], ["TopMetal2", 6394.64, 1391.56], ["TopMetal2", 6722.64, 1391.56], ["TopMetal2", 7050.64, 1391.56], ["TopMetal2", 7378.64, 1391.56],
    ["TopMetal2", 162.64, 1451.56], ["TopMetal2", 490.64, 1451.56], ["TopMetal2", 818.64, 1451.56], ["TopMetal2", 1146.64, 1451.56], ["TopMetal2", 1474.64, 1451.56], ["TopMetal2", 1802.64, 1451.56], ["TopMetal2", 2130.64, 1451.56], ["TopMetal2", 2458.64, 1451.56], ["TopMetal2", 2786.64, 1451.56], ["TopMetal2", 3114.64, 1451.56], ["TopMetal2", 3442.64, 1451.56], ["TopMetal2", 3770.64, 1451.56], ["TopMetal2", 4098.64, 1451.56], ["TopMetal2", 4426.64, 1451.56], ["TopMetal2", 4754.64, 1451.56], ["TopMetal2", 5082.64, 1451.56], ["TopMetal2", 5410.64, 1451.56], ["TopMetal2", 5738.64, 1451.56], ["TopMetal2", 6066.64, 1451.56], ["TopMetal2", 6394.64, 1451.56], ["TopMetal2", 6722.64, 1451.56], ["TopMetal2", 7050.64, 1451.56], ["TopMetal2", 7378.64, 1451.56],
]

# ==========================================================================
# ECO targets
# ==========================================================================

# The top's netlist and layout do not change, so it gives away at most
# 0.01 ns of setup or hold at any corner against release 1.0.1 (closing
# run so_top7), through the new partition's views.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.131

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min    = 1.948

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min    = 2.664

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min    = 0.426

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min    = 0.241

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.117

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min    = 0.426

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min    = 0.241

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.117
