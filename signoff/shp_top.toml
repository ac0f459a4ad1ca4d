include = "signoff/shp_top.limits.toml"
design = "designs/shp_top.json"

# The flat design is large, so every tool's time-out is six times its
# default: the mutant check's equivalence proofs stopped undecided at
# the default.
patience = 6

[files]
synth = "build/synth/shp_top/synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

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
lef  = "build/part/shp_part.lef"
gds  = "build/part/final.gds"
lib  = { slow = "build/part/shp_part_slow_1p08V_125C.lib", typical = "build/part/shp_part_typ_1p20V_25C.lib", fast = "build/part/shp_part_fast_1p32V_m40C.lib" }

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
reason = "held for four PTP cycles after each change of the toggle, its return to 0 at a PTP reset included, since the PTP reset reaches the capture and the toggle only through a two-flop synchronizer on clk_ptp and the first capture after release comes four cycles after that synchronizer's output rises; loaded in the core domain only on a change of the synchronized toggle"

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
    ["TopMetal2", 17.60, 27.56], ["TopMetal2", 345.60, 27.56], ["TopMetal2", 673.60, 27.56], ["TopMetal2", 1001.60, 27.56], ["TopMetal2", 1329.60, 27.56], ["TopMetal2", 1657.60, 27.56], ["TopMetal2", 1985.60, 27.56], ["TopMetal2", 2313.60, 27.56], ["TopMetal2", 2641.60, 27.56], ["TopMetal2", 2969.60, 27.56], ["TopMetal2", 3297.60, 27.56], ["TopMetal2", 3625.60, 27.56], ["TopMetal2", 3953.60, 27.56], ["TopMetal2", 4281.60, 27.56], ["TopMetal2", 4609.60, 27.56], ["TopMetal2", 4937.60, 27.56], ["TopMetal2", 5265.60, 27.56], ["TopMetal2", 5593.60, 27.56], ["TopMetal2", 5921.60, 27.56], ["TopMetal2", 6249.60, 27.56], ["TopMetal2", 6577.60, 27.56], ["TopMetal2", 6905.60, 27.56], ["TopMetal2", 7233.60, 27.56], ["TopMetal2", 7561.60, 27.56],
    ["TopMetal2", 17.60, 87.56], ["TopMetal2", 345.60, 87.56], ["TopMetal2", 673.60, 87.56], ["TopMetal2", 1001.60, 87.56], ["TopMetal2", 1329.60, 87.56], ["TopMetal2", 1657.60, 87.56], ["TopMetal2", 1985.60, 87.56], ["TopMetal2", 2313.60, 87.56], ["TopMetal2", 2641.60, 87.56], ["TopMetal2", 2969.60, 87.56], ["TopMetal2", 3297.60, 87.56], ["TopMetal2", 3625.60, 87.56], ["TopMetal2", 3953.60, 87.56], ["TopMetal2", 4281.60, 87.56], ["TopMetal2", 4609.60, 87.56], ["TopMetal2", 4937.60, 87.56], ["TopMetal2", 5265.60, 87.56], ["TopMetal2", 5593.60, 87.56], ["TopMetal2", 5921.60, 87.56], ["TopMetal2", 6249.60, 87.56], ["TopMetal2", 6577.60, 87.56], ["TopMetal2", 6905.60, 87.56], ["TopMetal2", 7233.60, 87.56], ["TopMetal2", 7561.60, 87.56],
    ["TopMetal2", 17.60, 147.56], ["TopMetal2", 345.60, 147.56], ["TopMetal2", 673.60, 147.56], ["TopMetal2", 1001.60, 147.56], ["TopMetal2", 1329.60, 147.56], ["TopMetal2", 1657.60, 147.56], ["TopMetal2", 1985.60, 147.56], ["TopMetal2", 2313.60, 147.56], ["TopMetal2", 2641.60, 147.56], ["TopMetal2", 2969.60, 147.56], ["TopMetal2", 3297.60, 147.56], ["TopMetal2", 3625.60, 147.56], ["TopMetal2", 3953.60, 147.56], ["TopMetal2", 4281.60, 147.56], ["TopMetal2", 4609.60, 147.56], ["TopMetal2", 4937.60, 147.56], ["TopMetal2", 5265.60, 147.56], ["TopMetal2", 5593.60, 147.56], ["TopMetal2", 5921.60, 147.56], ["TopMetal2", 6249.60, 147.56], ["TopMetal2", 6577.60, 147.56], ["TopMetal2", 6905.60, 147.56], ["TopMetal2", 7233.60, 147.56], ["TopMetal2", 7561.60, 147.56],
    ["TopMetal2", 17.60, 207.56], ["TopMetal2", 345.60, 207.56], ["TopMetal2", 673.60, 207.56], ["TopMetal2", 1001.60, 207.56], ["TopMetal2", 1329.60, 207.56], ["TopMetal2", 1657.60, 207.56], ["TopMetal2", 1985.60, 207.56], ["TopMetal2", 2313.60, 207.56], ["TopMetal2", 2641.60, 207.56], ["TopMetal2", 2969.60, 207.56], ["TopMetal2", 3297.60, 207.56], ["TopMetal2", 3625.60, 207.56], ["TopMetal2", 3953.60, 207.56], ["TopMetal2", 4281.60, 207.56], ["TopMetal2", 4609.60, 207.56], ["TopMetal2", 4937.60, 207.56], ["TopMetal2", 5265.60, 207.56], ["TopMetal2", 5593.60, 207.56], ["TopMetal2", 5921.60, 207.56], ["TopMetal2", 6249.60, 207.56], ["TopMetal2", 6577.60, 207.56], ["TopMetal2", 6905.60, 207.56], ["TopMetal2", 7233.60, 207.56], ["TopMetal2", 7561.60, 207.56],
    ["TopMetal2", 17.60, 267.56], ["TopMetal2", 345.60, 267.56], ["TopMetal2", 673.60, 267.56], ["TopMetal2", 1001.60, 267.56], ["TopMetal2", 1329.60, 267.56], ["TopMetal2", 1657.60, 267.56], ["TopMetal2", 1985.60, 267.56], ["TopMetal2", 2313.60, 267.56], ["TopMetal2", 2641.60, 267.56], ["TopMetal2", 2969.60, 267.56], ["TopMetal2", 3297.60, 267.56], ["TopMetal2", 3625.60, 267.56], ["TopMetal2", 3953.60, 267.56], ["TopMetal2", 4281.60, 267.56], ["TopMetal2", 4609.60, 267.56], ["TopMetal2", 4937.60, 267.56], ["TopMetal2", 5265.60, 267.56], ["TopMetal2", 5593.60, 267.56], ["TopMetal2", 5921.60, 267.56], ["TopMetal2", 6249.60, 267.56], ["TopMetal2", 6577.60, 267.56], ["TopMetal2", 6905.60, 267.56], ["TopMetal2", 7233.60, 267.56], ["TopMetal2", 7561.60, 267.56],
    ["TopMetal2", 17.60, 327.56], ["TopMetal2", 345.60, 327.56], ["TopMetal2", 673.60, 327.56], ["TopMetal2", 1001.60, 327.56], ["TopMetal2", 1329.60, 327.56], ["TopMetal2", 1657.60, 327.56], ["TopMetal2", 1985.60, 327.56], ["TopMetal2", 2313.60, 327.56], ["TopMetal2", 2641.60, 327.56], ["TopMetal2", 2969.60, 327.56], ["TopMetal2", 3297.60, 327.56], ["TopMetal2", 3625.60, 327.56], ["TopMetal2", 3953.60, 327.56], ["TopMetal2", 4281.60, 327.56], ["TopMetal2", 4609.60, 327.56], ["TopMetal2", 4937.60, 327.56], ["TopMetal2", 5265.60, 327.56], ["TopMetal2", 5593.60, 327.56], ["TopMetal2", 5921.60, 327.56], ["TopMetal2", 6249.60, 327.56], ["TopMetal2", 6577.60, 327.56], ["TopMetal2", 6905.60, 327.56], ["TopMetal2", 7233.60, 327.56], ["TopMetal2", 7561.60, 327.56],
    ["TopMetal2", 17.60, 387.56], ["TopMetal2", 345.60, 387.56], ["TopMetal2", 673.60, 387.56], ["TopMetal2", 1001.60, 387.56], ["TopMetal2", 1329.60, 387.56], ["TopMetal2", 1657.60, 387.56], ["TopMetal2", 1985.60, 387.56], ["TopMetal2", 2313.60, 387.56], ["TopMetal2", 2641.60, 387.56], ["TopMetal2", 2969.60, 387.56], ["TopMetal2", 3297.60, 387.56], ["TopMetal2", 3625.60, 387.56], ["TopMetal2", 3953.60, 387.56], ["TopMetal2", 4281.60, 387.56], ["TopMetal2", 4609.60, 387.56], ["TopMetal2", 4937.60, 387.56], ["TopMetal2", 5265.60, 387.56], ["TopMetal2", 5593.60, 387.56], ["TopMetal2", 5921.60, 387.56], ["TopMetal2", 6249.60, 387.56], ["TopMetal2", 6577.60, 387.56], ["TopMetal2", 6905.60, 387.56], ["TopMetal2", 7233.60, 387.56], ["TopMetal2", 7561.60, 387.56],
    ["TopMetal2", 17.60, 447.56], ["TopMetal2", 345.60, 447.56], ["TopMetal2", 673.60, 447.56], ["TopMetal2", 1001.60, 447.56], ["TopMetal2", 1329.60, 447.56], ["TopMetal2", 1657.60, 447.56], ["TopMetal2", 1985.60, 447.56], ["TopMetal2", 2313.60, 447.56], ["TopMetal2", 2641.60, 447.56], ["TopMetal2", 2969.60, 447.56], ["TopMetal2", 3297.60, 447.56], ["TopMetal2", 3625.60, 447.56], ["TopMetal2", 3953.60, 447.56], ["TopMetal2", 4281.60, 447.56], ["TopMetal2", 4609.60, 447.56], ["TopMetal2", 4937.60, 447.56], ["TopMetal2", 5265.60, 447.56], ["TopMetal2", 5593.60, 447.56], ["TopMetal2", 5921.60, 447.56], ["TopMetal2", 6249.60, 447.56], ["TopMetal2", 6577.60, 447.56], ["TopMetal2", 6905.60, 447.56], ["TopMetal2", 7233.60, 447.56], ["TopMetal2", 7561.60, 447.56],
    ["TopMetal2", 17.60, 507.56], ["TopMetal2", 345.60, 507.56], ["TopMetal2", 673.60, 507.56], ["TopMetal2", 1001.60, 507.56], ["TopMetal2", 1329.60, 507.56], ["TopMetal2", 1657.60, 507.56], ["TopMetal2", 1985.60, 507.56], ["TopMetal2", 2313.60, 507.56], ["TopMetal2", 2641.60, 507.56], ["TopMetal2", 2969.60, 507.56], ["TopMetal2", 3297.60, 507.56], ["TopMetal2", 3625.60, 507.56], ["TopMetal2", 3953.60, 507.56], ["TopMetal2", 4281.60, 507.56], ["TopMetal2", 4609.60, 507.56], ["TopMetal2", 4937.60, 507.56], ["TopMetal2", 5265.60, 507.56], ["TopMetal2", 5593.60, 507.56], ["TopMetal2", 5921.60, 507.56], ["TopMetal2", 6249.60, 507.56], ["TopMetal2", 6577.60, 507.56], ["TopMetal2", 6905.60, 507.56], ["TopMetal2", 7233.60, 507.56], ["TopMetal2", 7561.60, 507.56],
    ["TopMetal2", 17.60, 567.56], ["TopMetal2", 345.60, 567.56], ["TopMetal2", 673.60, 567.56], ["TopMetal2", 1001.60, 567.56], ["TopMetal2", 1329.60, 567.56], ["TopMetal2", 1657.60, 567.56], ["TopMetal2", 1985.60, 567.56], ["TopMetal2", 2313.60, 567.56], ["TopMetal2", 2641.60, 567.56], ["TopMetal2", 2969.60, 567.56], ["TopMetal2", 3297.60, 567.56], ["TopMetal2", 3625.60, 567.56], ["TopMetal2", 3953.60, 567.56], ["TopMetal2", 4281.60, 567.56], ["TopMetal2", 4609.60, 567.56], ["TopMetal2", 4937.60, 567.56], ["TopMetal2", 5265.60, 567.56], ["TopMetal2", 5593.60, 567.56], ["TopMetal2", 5921.60, 567.56], ["TopMetal2", 6249.60, 567.56], ["TopMetal2", 6577.60, 567.56], ["TopMetal2", 6905.60, 567.56], ["TopMetal2", 7233.60, 567.56], ["TopMetal2", 7561.60, 567.56],
    ["TopMetal2", 17.60, 627.56], ["TopMetal2", 345.60, 627.56], ["TopMetal2", 673.60, 627.56], ["TopMetal2", 1001.60, 627.56], ["TopMetal2", 1329.60, 627.56], ["TopMetal2", 1657.60, 627.56], ["TopMetal2", 1985.60, 627.56], ["TopMetal2", 2313.60, 627.56], ["TopMetal2", 2641.60, 627.56], ["TopMetal2", 2969.60, 627.56], ["TopMetal2", 3297.60, 627.56], ["TopMetal2", 3625.60, 627.56], ["TopMetal2", 3953.60, 627.56], ["TopMetal2", 4281.60, 627.56], ["TopMetal2", 4609.60, 627.56], ["TopMetal2", 4937.60, 627.56], ["TopMetal2", 5265.60, 627.56], ["TopMetal2", 5593.60, 627.56], ["TopMetal2", 5921.60, 627.56], ["TopMetal2", 6249.60, 627.56], ["TopMetal2", 6577.60, 627.56], ["TopMetal2", 6905.60, 627.56], ["TopMetal2", 7233.60, 627.56], ["TopMetal2", 7561.60, 627.56],
    ["TopMetal2", 17.60, 687.56], ["TopMetal2", 345.60, 687.56], ["TopMetal2", 673.60, 687.56], ["TopMetal2", 1001.60, 687.56], ["TopMetal2", 1329.60, 687.56], ["TopMetal2", 1657.60, 687.56], ["TopMetal2", 1985.60, 687.56], ["TopMetal2", 2313.60, 687.56], ["TopMetal2", 2641.60, 687.56], ["TopMetal2", 2969.60, 687.56], ["TopMetal2", 3297.60, 687.56], ["TopMetal2", 3625.60, 687.56], ["TopMetal2", 3953.60, 687.56], ["TopMetal2", 4281.60, 687.56], ["TopMetal2", 4609.60, 687.56], ["TopMetal2", 4937.60, 687.56], ["TopMetal2", 5265.60, 687.56], ["TopMetal2", 5593.60, 687.56], ["TopMetal2", 5921.60, 687.56], ["TopMetal2", 6249.60, 687.56], ["TopMetal2", 6577.60, 687.56], ["TopMetal2", 6905.60, 687.56], ["TopMetal2", 7233.60, 687.56], ["TopMetal2", 7561.60, 687.56],
    ["TopMetal2", 17.60, 747.56], ["TopMetal2", 345.60, 747.56], ["TopMetal2", 673.60, 747.56], ["TopMetal2", 1001.60, 747.56], ["TopMetal2", 1329.60, 747.56], ["TopMetal2", 1657.60, 747.56], ["TopMetal2", 1985.60, 747.56], ["TopMetal2", 2313.60, 747.56], ["TopMetal2", 2641.60, 747.56], ["TopMetal2", 2969.60, 747.56], ["TopMetal2", 3297.60, 747.56], ["TopMetal2", 3625.60, 747.56], ["TopMetal2", 3953.60, 747.56], ["TopMetal2", 4281.60, 747.56], ["TopMetal2", 4609.60, 747.56], ["TopMetal2", 4937.60, 747.56], ["TopMetal2", 5265.60, 747.56], ["TopMetal2", 5593.60, 747.56], ["TopMetal2", 5921.60, 747.56], ["TopMetal2", 6249.60, 747.56], ["TopMetal2", 6577.60, 747.56], ["TopMetal2", 6905.60, 747.56], ["TopMetal2", 7233.60, 747.56], ["TopMetal2", 7561.60, 747.56],
    ["TopMetal2", 17.60, 807.56], ["TopMetal2", 345.60, 807.56], ["TopMetal2", 673.60, 807.56], ["TopMetal2", 1001.60, 807.56], ["TopMetal2", 1329.60, 807.56], ["TopMetal2", 1657.60, 807.56], ["TopMetal2", 1985.60, 807.56], ["TopMetal2", 2313.60, 807.56], ["TopMetal2", 2641.60, 807.56], ["TopMetal2", 2969.60, 807.56], ["TopMetal2", 3297.60, 807.56], ["TopMetal2", 3625.60, 807.56], ["TopMetal2", 3953.60, 807.56], ["TopMetal2", 4281.60, 807.56], ["TopMetal2", 4609.60, 807.56], ["TopMetal2", 4937.60, 807.56], ["TopMetal2", 5265.60, 807.56], ["TopMetal2", 5593.60, 807.56], ["TopMetal2", 5921.60, 807.56], ["TopMetal2", 6249.60, 807.56], ["TopMetal2", 6577.60, 807.56], ["TopMetal2", 6905.60, 807.56], ["TopMetal2", 7233.60, 807.56], ["TopMetal2", 7561.60, 807.56],
    ["TopMetal2", 17.60, 867.56], ["TopMetal2", 345.60, 867.56], ["TopMetal2", 673.60, 867.56], ["TopMetal2", 1001.60, 867.56], ["TopMetal2", 1329.60, 867.56], ["TopMetal2", 1657.60, 867.56], ["TopMetal2", 1985.60, 867.56], ["TopMetal2", 2313.60, 867.56], ["TopMetal2", 2641.60, 867.56], ["TopMetal2", 2969.60, 867.56], ["TopMetal2", 3297.60, 867.56], ["TopMetal2", 3625.60, 867.56], ["TopMetal2", 3953.60, 867.56], ["TopMetal2", 4281.60, 867.56], ["TopMetal2", 4609.60, 867.56], ["TopMetal2", 4937.60, 867.56], ["TopMetal2", 5265.60, 867.56], ["TopMetal2", 5593.60, 867.56], ["TopMetal2", 5921.60, 867.56], ["TopMetal2", 6249.60, 867.56], ["TopMetal2", 6577.60, 867.56], ["TopMetal2", 6905.60, 867.56], ["TopMetal2", 7233.60, 867.56], ["TopMetal2", 7561.60, 867.56],
    ["TopMetal2", 17.60, 927.56], ["TopMetal2", 345.60, 927.56], ["TopMetal2", 673.60, 927.56], ["TopMetal2", 1001.60, 927.56], ["TopMetal2", 1329.60, 927.56], ["TopMetal2", 1657.60, 927.56], ["TopMetal2", 1985.60, 927.56], ["TopMetal2", 2313.60, 927.56], ["TopMetal2", 2641.60, 927.56], ["TopMetal2", 2969.60, 927.56], ["TopMetal2", 3297.60, 927.56], ["TopMetal2", 3625.60, 927.56], ["TopMetal2", 3953.60, 927.56], ["TopMetal2", 4281.60, 927.56], ["TopMetal2", 4609.60, 927.56], ["TopMetal2", 4937.60, 927.56], ["TopMetal2", 5265.60, 927.56], ["TopMetal2", 5593.60, 927.56], ["TopMetal2", 5921.60, 927.56], ["TopMetal2", 6249.60, 927.56], ["TopMetal2", 6577.60, 927.56], ["TopMetal2", 6905.60, 927.56], ["TopMetal2", 7233.60, 927.56], ["TopMetal2", 7561.60, 927.56],
    ["TopMetal2", 17.60, 987.56], ["TopMetal2", 345.60, 987.56], ["TopMetal2", 673.60, 987.56], ["TopMetal2", 1001.60, 987.56], ["TopMetal2", 1329.60, 987.56], ["TopMetal2", 1657.60, 987.56], ["TopMetal2", 1985.60, 987.56], ["TopMetal2", 2313.60, 987.56], ["TopMetal2", 2641.60, 987.56], ["TopMetal2", 2969.60, 987.56], ["TopMetal2", 3297.60, 987.56], ["TopMetal2", 3625.60, 987.56], ["TopMetal2", 3953.60, 987.56], ["TopMetal2", 4281.60, 987.56], ["TopMetal2", 4609.60, 987.56], ["TopMetal2", 4937.60, 987.56], ["TopMetal2", 5265.60, 987.56], ["TopMetal2", 5593.60, 987.56], ["TopMetal2", 5921.60, 987.56], ["TopMetal2", 6249.60, 987.56], ["TopMetal2", 6577.60, 987.56], ["TopMetal2", 6905.60, 987.56], ["TopMetal2", 7233.60, 987.56], ["TopMetal2", 7561.60, 987.56],
    ["TopMetal2", 17.60, 1047.56], ["TopMetal2", 345.60, 1047.56], ["TopMetal2", 673.60, 1047.56], ["TopMetal2", 1001.60, 1047.56], ["TopMetal2", 1329.60, 1047.56], ["TopMetal2", 1657.60, 1047.56], ["TopMetal2", 1985.60, 1047.56], ["TopMetal2", 2313.60, 1047.56], ["TopMetal2", 2641.60, 1047.56], ["TopMetal2", 2969.60, 1047.56], ["TopMetal2", 3297.60, 1047.56], ["TopMetal2", 3625.60, 1047.56], ["TopMetal2", 3953.60, 1047.56], ["TopMetal2", 4281.60, 1047.56], ["TopMetal2", 4609.60, 1047.56], ["TopMetal2", 4937.60, 1047.56], ["TopMetal2", 5265.60, 1047.56], ["TopMetal2", 5593.60, 1047.56], ["TopMetal2", 5921.60, 1047.56], ["TopMetal2", 6249.60, 1047.56], ["TopMetal2", 6577.60, 1047.56], ["TopMetal2", 6905.60, 1047.56], ["TopMetal2", 7233.60, 1047.56], ["TopMetal2", 7561.60, 1047.56],
    ["TopMetal2", 17.60, 1107.56], ["TopMetal2", 345.60, 1107.56], ["TopMetal2", 673.60, 1107.56], ["TopMetal2", 1001.60, 1107.56], ["TopMetal2", 1329.60, 1107.56], ["TopMetal2", 1657.60, 1107.56], ["TopMetal2", 1985.60, 1107.56], ["TopMetal2", 2313.60, 1107.56], ["TopMetal2", 2641.60, 1107.56], ["TopMetal2", 2969.60, 1107.56], ["TopMetal2", 3297.60, 1107.56], ["TopMetal2", 3625.60, 1107.56], ["TopMetal2", 3953.60, 1107.56], ["TopMetal2", 4281.60, 1107.56], ["TopMetal2", 4609.60, 1107.56], ["TopMetal2", 4937.60, 1107.56], ["TopMetal2", 5265.60, 1107.56], ["TopMetal2", 5593.60, 1107.56], ["TopMetal2", 5921.60, 1107.56], ["TopMetal2", 6249.60, 1107.56], ["TopMetal2", 6577.60, 1107.56], ["TopMetal2", 6905.60, 1107.56], ["TopMetal2", 7233.60, 1107.56], ["TopMetal2", 7561.60, 1107.56],
    ["TopMetal2", 17.60, 1167.56], ["TopMetal2", 345.60, 1167.56], ["TopMetal2", 673.60, 1167.56], ["TopMetal2", 1001.60, 1167.56], ["TopMetal2", 1329.60, 1167.56], ["TopMetal2", 1657.60, 1167.56], ["TopMetal2", 1985.60, 1167.56], ["TopMetal2", 2313.60, 1167.56], ["TopMetal2", 2641.60, 1167.56], ["TopMetal2", 2969.60, 1167.56], ["TopMetal2", 3297.60, 1167.56], ["TopMetal2", 3625.60, 1167.56], ["TopMetal2", 3953.60, 1167.56], ["TopMetal2", 4281.60, 1167.56], ["TopMetal2", 4609.60, 1167.56], ["TopMetal2", 4937.60, 1167.56], ["TopMetal2", 5265.60, 1167.56], ["TopMetal2", 5593.60, 1167.56], ["TopMetal2", 5921.60, 1167.56], ["TopMetal2", 6249.60, 1167.56], ["TopMetal2", 6577.60, 1167.56], ["TopMetal2", 6905.60, 1167.56], ["TopMetal2", 7233.60, 1167.56], ["TopMetal2", 7561.60, 1167.56],
    ["TopMetal2", 17.60, 1227.56], ["TopMetal2", 345.60, 1227.56], ["TopMetal2", 673.60, 1227.56], ["TopMetal2", 1001.60, 1227.56], ["TopMetal2", 1329.60, 1227.56], ["TopMetal2", 1657.60, 1227.56], ["TopMetal2", 1985.60, 1227.56], ["TopMetal2", 2313.60, 1227.56], ["TopMetal2", 2641.60, 1227.56], ["TopMetal2", 2969.60, 1227.56], ["TopMetal2", 3297.60, 1227.56], ["TopMetal2", 3625.60, 1227.56], ["TopMetal2", 3953.60, 1227.56], ["TopMetal2", 4281.60, 1227.56], ["TopMetal2", 4609.60, 1227.56], ["TopMetal2", 4937.60, 1227.56], ["TopMetal2", 5265.60, 1227.56], ["TopMetal2", 5593.60, 1227.56], ["TopMetal2", 5921.60, 1227.56], ["TopMetal2", 6249.60, 1227.56], ["TopMetal2", 6577.60, 1227.56], ["TopMetal2", 6905.60, 1227.56], ["TopMetal2", 7233.60, 1227.56], ["TopMetal2", 7561.60, 1227.56],
    ["TopMetal2", 17.60, 1287.56], ["TopMetal2", 345.60, 1287.56], ["TopMetal2", 673.60, 1287.56], ["TopMetal2", 1001.60, 1287.56], ["TopMetal2", 1329.60, 1287.56], ["TopMetal2", 1657.60, 1287.56], ["TopMetal2", 1985.60, 1287.56], ["TopMetal2", 2313.60, 1287.56], ["TopMetal2", 2641.60, 1287.56], ["TopMetal2", 2969.60, 1287.56], ["TopMetal2", 3297.60, 1287.56], ["TopMetal2", 3625.60, 1287.56], ["TopMetal2", 3953.60, 1287.56], ["TopMetal2", 4281.60, 1287.56], ["TopMetal2", 4609.60, 1287.56], ["TopMetal2", 4937.60, 1287.56], ["TopMetal2", 5265.60, 1287.56], ["TopMetal2", 5593.60, 1287.56], ["TopMetal2", 5921.60, 1287.56], ["TopMetal2", 6249.60, 1287.56], ["TopMetal2", 6577.60, 1287.56], ["TopMetal2", 6905.60, 1287.56], ["TopMetal2", 7233.60, 1287.56], ["TopMetal2", 7561.60, 1287.56],
    ["TopMetal2", 17.60, 1347.56], ["TopMetal2", 345.60, 1347.56], ["TopMetal2", 673.60, 1347.56], ["TopMetal2", 1001.60, 1347.56], ["TopMetal2", 1329.60, 1347.56], ["TopMetal2", 1657.60, 1347.56], ["TopMetal2", 1985.60, 1347.56], ["TopMetal2", 2313.60, 1347.56], ["TopMetal2", 2641.60, 1347.56], ["TopMetal2", 2969.60, 1347.56], ["TopMetal2", 3297.60, 1347.56], ["TopMetal2", 3625.60, 1347.56], ["TopMetal2", 3953.60, 1347.56], ["TopMetal2", 4281.60, 1347.56], ["TopMetal2", 4609.60, 1347.56], ["TopMetal2", 4937.60, 1347.56], ["TopMetal2", 5265.60, 1347.56], ["TopMetal2", 5593.60, 1347.56], ["TopMetal2", 5921.60, 1347.56], ["TopMetal2", 6249.60, 1347.56], ["TopMetal2", 6577.60, 1347.56], ["TopMetal2", 6905.60, 1347.56], ["TopMetal2", 7233.60, 1347.56], ["TopMetal2", 7561.60, 1347.56],
    ["TopMetal2", 17.60, 1407.56], ["TopMetal2", 345.60, 1407.56], ["TopMetal2", 673.60, 1407.56], ["TopMetal2", 1001.60, 1407.56], ["TopMetal2", 1329.60, 1407.56], ["TopMetal2", 1657.60, 1407.56], ["TopMetal2", 1985.60, 1407.56], ["TopMetal2", 2313.60, 1407.56], ["TopMetal2", 2641.60, 1407.56], ["TopMetal2", 2969.60, 1407.56], ["TopMetal2", 3297.60, 1407.56], ["TopMetal2", 3625.60, 1407.56], ["TopMetal2", 3953.60, 1407.56], ["TopMetal2", 4281.60, 1407.56], ["TopMetal2", 4609.60, 1407.56], ["TopMetal2", 4937.60, 1407.56], ["TopMetal2", 5265.60, 1407.56], ["TopMetal2", 5593.60, 1407.56], ["TopMetal2", 5921.60, 1407.56], ["TopMetal2", 6249.60, 1407.56], ["TopMetal2", 6577.60, 1407.56], ["TopMetal2", 6905.60, 1407.56], ["TopMetal2", 7233.60, 1407.56], ["TopMetal2", 7561.60, 1407.56],
    ["TopMetal2", 17.60, 1467.56], ["TopMetal2", 345.60, 1467.56], ["TopMetal2", 673.60, 1467.56], ["TopMetal2", 1001.60, 1467.56], ["TopMetal2", 1329.60, 1467.56], ["TopMetal2", 1657.60, 1467.56], ["TopMetal2", 1985.60, 1467.56], ["TopMetal2", 2313.60, 1467.56], ["TopMetal2", 2641.60, 1467.56], ["TopMetal2", 2969.60, 1467.56], ["TopMetal2", 3297.60, 1467.56], ["TopMetal2", 3625.60, 1467.56], ["TopMetal2", 3953.60, 1467.56], ["TopMetal2", 4281.60, 1467.56], ["TopMetal2", 4609.60, 1467.56], ["TopMetal2", 4937.60, 1467.56], ["TopMetal2", 5265.60, 1467.56], ["TopMetal2", 5593.60, 1467.56], ["TopMetal2", 5921.60, 1467.56], ["TopMetal2", 6249.60, 1467.56], ["TopMetal2", 6577.60, 1467.56], ["TopMetal2", 6905.60, 1467.56], ["TopMetal2", 7233.60, 1467.56], ["TopMetal2", 7561.60, 1467.56],
]
sources.VSS = [
    ["TopMetal2", 17.60, 11.56], ["TopMetal2", 345.60, 11.56], ["TopMetal2", 673.60, 11.56], ["TopMetal2", 1001.60, 11.56], ["TopMetal2", 1329.60, 11.56], ["TopMetal2", 1657.60, 11.56], ["TopMetal2", 1985.60, 11.56], ["TopMetal2", 2313.60, 11.56], ["TopMetal2", 2641.60, 11.56], ["TopMetal2", 2969.60, 11.56], ["TopMetal2", 3297.60, 11.56], ["TopMetal2", 3625.60, 11.56], ["TopMetal2", 3953.60, 11.56], ["TopMetal2", 4281.60, 11.56], ["TopMetal2", 4609.60, 11.56], ["TopMetal2", 4937.60, 11.56], ["TopMetal2", 5265.60, 11.56], ["TopMetal2", 5593.60, 11.56], ["TopMetal2", 5921.60, 11.56], ["TopMetal2", 6249.60, 11.56], ["TopMetal2", 6577.60, 11.56], ["TopMetal2", 6905.60, 11.56], ["TopMetal2", 7233.60, 11.56], ["TopMetal2", 7561.60, 11.56],
    ["TopMetal2", 17.60, 71.56], ["TopMetal2", 345.60, 71.56], ["TopMetal2", 673.60, 71.56], ["TopMetal2", 1001.60, 71.56], ["TopMetal2", 1329.60, 71.56], ["TopMetal2", 1657.60, 71.56], ["TopMetal2", 1985.60, 71.56], ["TopMetal2", 2313.60, 71.56], ["TopMetal2", 2641.60, 71.56], ["TopMetal2", 2969.60, 71.56], ["TopMetal2", 3297.60, 71.56], ["TopMetal2", 3625.60, 71.56], ["TopMetal2", 3953.60, 71.56], ["TopMetal2", 4281.60, 71.56], ["TopMetal2", 4609.60, 71.56], ["TopMetal2", 4937.60, 71.56], ["TopMetal2", 5265.60, 71.56], ["TopMetal2", 5593.60, 71.56], ["TopMetal2", 5921.60, 71.56], ["TopMetal2", 6249.60, 71.56], ["TopMetal2", 6577.60, 71.56], ["TopMetal2", 6905.60, 71.56], ["TopMetal2", 7233.60, 71.56], ["TopMetal2", 7561.60, 71.56],
    ["TopMetal2", 17.60, 131.56], ["TopMetal2", 345.60, 131.56], ["TopMetal2", 673.60, 131.56], ["TopMetal2", 1001.60, 131.56], ["TopMetal2", 1329.60, 131.56], ["TopMetal2", 1657.60, 131.56], ["TopMetal2", 1985.60, 131.56], ["TopMetal2", 2313.60, 131.56], ["TopMetal2", 2641.60, 131.56], ["TopMetal2", 2969.60, 131.56], ["TopMetal2", 3297.60, 131.56], ["TopMetal2", 3625.60, 131.56], ["TopMetal2", 3953.60, 131.56], ["TopMetal2", 4281.60, 131.56], ["TopMetal2", 4609.60, 131.56], ["TopMetal2", 4937.60, 131.56], ["TopMetal2", 5265.60, 131.56], ["TopMetal2", 5593.60, 131.56], ["TopMetal2", 5921.60, 131.56], ["TopMetal2", 6249.60, 131.56], ["TopMetal2", 6577.60, 131.56], ["TopMetal2", 6905.60, 131.56], ["TopMetal2", 7233.60, 131.56], ["TopMetal2", 7561.60, 131.56],
    ["TopMetal2", 17.60, 191.56], ["TopMetal2", 345.60, 191.56], ["TopMetal2", 673.60, 191.56], ["TopMetal2", 1001.60, 191.56], ["TopMetal2", 1329.60, 191.56], ["TopMetal2", 1657.60, 191.56], ["TopMetal2", 1985.60, 191.56], ["TopMetal2", 2313.60, 191.56], ["TopMetal2", 2641.60, 191.56], ["TopMetal2", 2969.60, 191.56], ["TopMetal2", 3297.60, 191.56], ["TopMetal2", 3625.60, 191.56], ["TopMetal2", 3953.60, 191.56], ["TopMetal2", 4281.60, 191.56], ["TopMetal2", 4609.60, 191.56], ["TopMetal2", 4937.60, 191.56], ["TopMetal2", 5265.60, 191.56], ["TopMetal2", 5593.60, 191.56], ["TopMetal2", 5921.60, 191.56], ["TopMetal2", 6249.60, 191.56], ["TopMetal2", 6577.60, 191.56], ["TopMetal2", 6905.60, 191.56], ["TopMetal2", 7233.60, 191.56], ["TopMetal2", 7561.60, 191.56],
    ["TopMetal2", 17.60, 251.56], ["TopMetal2", 345.60, 251.56], ["TopMetal2", 673.60, 251.56], ["TopMetal2", 1001.60, 251.56], ["TopMetal2", 1329.60, 251.56], ["TopMetal2", 1657.60, 251.56], ["TopMetal2", 1985.60, 251.56], ["TopMetal2", 2313.60, 251.56], ["TopMetal2", 2641.60, 251.56], ["TopMetal2", 2969.60, 251.56], ["TopMetal2", 3297.60, 251.56], ["TopMetal2", 3625.60, 251.56], ["TopMetal2", 3953.60, 251.56], ["TopMetal2", 4281.60, 251.56], ["TopMetal2", 4609.60, 251.56], ["TopMetal2", 4937.60, 251.56], ["TopMetal2", 5265.60, 251.56], ["TopMetal2", 5593.60, 251.56], ["TopMetal2", 5921.60, 251.56], ["TopMetal2", 6249.60, 251.56], ["TopMetal2", 6577.60, 251.56], ["TopMetal2", 6905.60, 251.56], ["TopMetal2", 7233.60, 251.56], ["TopMetal2", 7561.60, 251.56],
    ["TopMetal2", 17.60, 311.56], ["TopMetal2", 345.60, 311.56], ["TopMetal2", 673.60, 311.56], ["TopMetal2", 1001.60, 311.56], ["TopMetal2", 1329.60, 311.56], ["TopMetal2", 1657.60, 311.56], ["TopMetal2", 1985.60, 311.56], ["TopMetal2", 2313.60, 311.56], ["TopMetal2", 2641.60, 311.56], ["TopMetal2", 2969.60, 311.56], ["TopMetal2", 3297.60, 311.56], ["TopMetal2", 3625.60, 311.56], ["TopMetal2", 3953.60, 311.56], ["TopMetal2", 4281.60, 311.56], ["TopMetal2", 4609.60, 311.56], ["TopMetal2", 4937.60, 311.56], ["TopMetal2", 5265.60, 311.56], ["TopMetal2", 5593.60, 311.56], ["TopMetal2", 5921.60, 311.56], ["TopMetal2", 6249.60, 311.56], ["TopMetal2", 6577.60, 311.56], ["TopMetal2", 6905.60, 311.56], ["TopMetal2", 7233.60, 311.56], ["TopMetal2", 7561.60, 311.56],
    ["TopMetal2", 17.60, 371.56], ["TopMetal2", 345.60, 371.56], ["TopMetal2", 673.60, 371.56], ["TopMetal2", 1001.60, 371.56], ["TopMetal2", 1329.60, 371.56], ["TopMetal2", 1657.60, 371.56], ["TopMetal2", 1985.60, 371.56], ["TopMetal2", 2313.60, 371.56], ["TopMetal2", 2641.60, 371.56], ["TopMetal2", 2969.60, 371.56], ["TopMetal2", 3297.60, 371.56], ["TopMetal2", 3625.60, 371.56], ["TopMetal2", 3953.60, 371.56], ["TopMetal2", 4281.60, 371.56], ["TopMetal2", 4609.60, 371.56], ["TopMetal2", 4937.60, 371.56], ["TopMetal2", 5265.60, 371.56], ["TopMetal2", 5593.60, 371.56], ["TopMetal2", 5921.60, 371.56], ["TopMetal2", 6249.60, 371.56], ["TopMetal2", 6577.60, 371.56], ["TopMetal2", 6905.60, 371.56], ["TopMetal2", 7233.60, 371.56], ["TopMetal2", 7561.60, 371.56],
    ["TopMetal2", 17.60, 431.56], ["TopMetal2", 345.60, 431.56], ["TopMetal2", 673.60, 431.56], ["TopMetal2", 1001.60, 431.56], ["TopMetal2", 1329.60, 431.56], ["TopMetal2", 1657.60, 431.56], ["TopMetal2", 1985.60, 431.56], ["TopMetal2", 2313.60, 431.56], ["TopMetal2", 2641.60, 431.56], ["TopMetal2", 2969.60, 431.56], ["TopMetal2", 3297.60, 431.56], ["TopMetal2", 3625.60, 431.56], ["TopMetal2", 3953.60, 431.56], ["TopMetal2", 4281.60, 431.56], ["TopMetal2", 4609.60, 431.56], ["TopMetal2", 4937.60, 431.56], ["TopMetal2", 5265.60, 431.56], ["TopMetal2", 5593.60, 431.56], ["TopMetal2", 5921.60, 431.56], ["TopMetal2", 6249.60, 431.56], ["TopMetal2", 6577.60, 431.56], ["TopMetal2", 6905.60, 431.56], ["TopMetal2", 7233.60, 431.56], ["TopMetal2", 7561.60, 431.56],
    ["TopMetal2", 17.60, 491.56], ["TopMetal2", 345.60, 491.56], ["TopMetal2", 673.60, 491.56], ["TopMetal2", 1001.60, 491.56], ["TopMetal2", 1329.60, 491.56], ["TopMetal2", 1657.60, 491.56], ["TopMetal2", 1985.60, 491.56], ["TopMetal2", 2313.60, 491.56], ["TopMetal2", 2641.60, 491.56], ["TopMetal2", 2969.60, 491.56], ["TopMetal2", 3297.60, 491.56], ["TopMetal2", 3625.60, 491.56], ["TopMetal2", 3953.60, 491.56], ["TopMetal2", 4281.60, 491.56], ["TopMetal2", 4609.60, 491.56], ["TopMetal2", 4937.60, 491.56], ["TopMetal2", 5265.60, 491.56], ["TopMetal2", 5593.60, 491.56], ["TopMetal2", 5921.60, 491.56], ["TopMetal2", 6249.60, 491.56], ["TopMetal2", 6577.60, 491.56], ["TopMetal2", 6905.60, 491.56], ["TopMetal2", 7233.60, 491.56], ["TopMetal2", 7561.60, 491.56],
    ["TopMetal2", 17.60, 551.56], ["TopMetal2", 345.60, 551.56], ["TopMetal2", 673.60, 551.56], ["TopMetal2", 1001.60, 551.56], ["TopMetal2", 1329.60, 551.56], ["TopMetal2", 1657.60, 551.56], ["TopMetal2", 1985.60, 551.56], ["TopMetal2", 2313.60, 551.56], ["TopMetal2", 2641.60, 551.56], ["TopMetal2", 2969.60, 551.56], ["TopMetal2", 3297.60, 551.56], ["TopMetal2", 3625.60, 551.56], ["TopMetal2", 3953.60, 551.56], ["TopMetal2", 4281.60, 551.56], ["TopMetal2", 4609.60, 551.56], ["TopMetal2", 4937.60, 551.56], ["TopMetal2", 5265.60, 551.56], ["TopMetal2", 5593.60, 551.56], ["TopMetal2", 5921.60, 551.56], ["TopMetal2", 6249.60, 551.56], ["TopMetal2", 6577.60, 551.56], ["TopMetal2", 6905.60, 551.56], ["TopMetal2", 7233.60, 551.56], ["TopMetal2", 7561.60, 551.56],
    ["TopMetal2", 17.60, 611.56], ["TopMetal2", 345.60, 611.56], ["TopMetal2", 673.60, 611.56], ["TopMetal2", 1001.60, 611.56], ["TopMetal2", 1329.60, 611.56], ["TopMetal2", 1657.60, 611.56], ["TopMetal2", 1985.60, 611.56], ["TopMetal2", 2313.60, 611.56], ["TopMetal2", 2641.60, 611.56], ["TopMetal2", 2969.60, 611.56], ["TopMetal2", 3297.60, 611.56], ["TopMetal2", 3625.60, 611.56], ["TopMetal2", 3953.60, 611.56], ["TopMetal2", 4281.60, 611.56], ["TopMetal2", 4609.60, 611.56], ["TopMetal2", 4937.60, 611.56], ["TopMetal2", 5265.60, 611.56], ["TopMetal2", 5593.60, 611.56], ["TopMetal2", 5921.60, 611.56], ["TopMetal2", 6249.60, 611.56], ["TopMetal2", 6577.60, 611.56], ["TopMetal2", 6905.60, 611.56], ["TopMetal2", 7233.60, 611.56], ["TopMetal2", 7561.60, 611.56],
    ["TopMetal2", 17.60, 671.56], ["TopMetal2", 345.60, 671.56], ["TopMetal2", 673.60, 671.56], ["TopMetal2", 1001.60, 671.56], ["TopMetal2", 1329.60, 671.56], ["TopMetal2", 1657.60, 671.56], ["TopMetal2", 1985.60, 671.56], ["TopMetal2", 2313.60, 671.56], ["TopMetal2", 2641.60, 671.56], ["TopMetal2", 2969.60, 671.56], ["TopMetal2", 3297.60, 671.56], ["TopMetal2", 3625.60, 671.56], ["TopMetal2", 3953.60, 671.56], ["TopMetal2", 4281.60, 671.56], ["TopMetal2", 4609.60, 671.56], ["TopMetal2", 4937.60, 671.56], ["TopMetal2", 5265.60, 671.56], ["TopMetal2", 5593.60, 671.56], ["TopMetal2", 5921.60, 671.56], ["TopMetal2", 6249.60, 671.56], ["TopMetal2", 6577.60, 671.56], ["TopMetal2", 6905.60, 671.56], ["TopMetal2", 7233.60, 671.56], ["TopMetal2", 7561.60, 671.56],
    ["TopMetal2", 17.60, 731.56], ["TopMetal2", 345.60, 731.56], ["TopMetal2", 673.60, 731.56], ["TopMetal2", 1001.60, 731.56], ["TopMetal2", 1329.60, 731.56], ["TopMetal2", 1657.60, 731.56], ["TopMetal2", 1985.60, 731.56], ["TopMetal2", 2313.60, 731.56], ["TopMetal2", 2641.60, 731.56], ["TopMetal2", 2969.60, 731.56], ["TopMetal2", 3297.60, 731.56], ["TopMetal2", 3625.60, 731.56], ["TopMetal2", 3953.60, 731.56], ["TopMetal2", 4281.60, 731.56], ["TopMetal2", 4609.60, 731.56], ["TopMetal2", 4937.60, 731.56], ["TopMetal2", 5265.60, 731.56], ["TopMetal2", 5593.60, 731.56], ["TopMetal2", 5921.60, 731.56], ["TopMetal2", 6249.60, 731.56], ["TopMetal2", 6577.60, 731.56], ["TopMetal2", 6905.60, 731.56], ["TopMetal2", 7233.60, 731.56], ["TopMetal2", 7561.60, 731.56],
    ["TopMetal2", 17.60, 791.56], ["TopMetal2", 345.60, 791.56], ["TopMetal2", 673.60, 791.56], ["TopMetal2", 1001.60, 791.56], ["TopMetal2", 1329.60, 791.56], ["TopMetal2", 1657.60, 791.56], ["TopMetal2", 1985.60, 791.56], ["TopMetal2", 2313.60, 791.56], ["TopMetal2", 2641.60, 791.56], ["TopMetal2", 2969.60, 791.56], ["TopMetal2", 3297.60, 791.56], ["TopMetal2", 3625.60, 791.56], ["TopMetal2", 3953.60, 791.56], ["TopMetal2", 4281.60, 791.56], ["TopMetal2", 4609.60, 791.56], ["TopMetal2", 4937.60, 791.56], ["TopMetal2", 5265.60, 791.56], ["TopMetal2", 5593.60, 791.56], ["TopMetal2", 5921.60, 791.56], ["TopMetal2", 6249.60, 791.56], ["TopMetal2", 6577.60, 791.56], ["TopMetal2", 6905.60, 791.56], ["TopMetal2", 7233.60, 791.56], ["TopMetal2", 7561.60, 791.56],
    ["TopMetal2", 17.60, 851.56], ["TopMetal2", 345.60, 851.56], ["TopMetal2", 673.60, 851.56], ["TopMetal2", 1001.60, 851.56], ["TopMetal2", 1329.60, 851.56], ["TopMetal2", 1657.60, 851.56], ["TopMetal2", 1985.60, 851.56], ["TopMetal2", 2313.60, 851.56], ["TopMetal2", 2641.60, 851.56], ["TopMetal2", 2969.60, 851.56], ["TopMetal2", 3297.60, 851.56], ["TopMetal2", 3625.60, 851.56], ["TopMetal2", 3953.60, 851.56], ["TopMetal2", 4281.60, 851.56], ["TopMetal2", 4609.60, 851.56], ["TopMetal2", 4937.60, 851.56], ["TopMetal2", 5265.60, 851.56], ["TopMetal2", 5593.60, 851.56], ["TopMetal2", 5921.60, 851.56], ["TopMetal2", 6249.60, 851.56], ["TopMetal2", 6577.60, 851.56], ["TopMetal2", 6905.60, 851.56], ["TopMetal2", 7233.60, 851.56], ["TopMetal2", 7561.60, 851.56],
    ["TopMetal2", 17.60, 911.56], ["TopMetal2", 345.60, 911.56], ["TopMetal2", 673.60, 911.56], ["TopMetal2", 1001.60, 911.56], ["TopMetal2", 1329.60, 911.56], ["TopMetal2", 1657.60, 911.56], ["TopMetal2", 1985.60, 911.56], ["TopMetal2", 2313.60, 911.56], ["TopMetal2", 2641.60, 911.56], ["TopMetal2", 2969.60, 911.56], ["TopMetal2", 3297.60, 911.56], ["TopMetal2", 3625.60, 911.56], ["TopMetal2", 3953.60, 911.56], ["TopMetal2", 4281.60, 911.56], ["TopMetal2", 4609.60, 911.56], ["TopMetal2", 4937.60, 911.56], ["TopMetal2", 5265.60, 911.56], ["TopMetal2", 5593.60, 911.56], ["TopMetal2", 5921.60, 911.56], ["TopMetal2", 6249.60, 911.56], ["TopMetal2", 6577.60, 911.56], ["TopMetal2", 6905.60, 911.56], ["TopMetal2", 7233.60, 911.56], ["TopMetal2", 7561.60, 911.56],
    ["TopMetal2", 17.60, 971.56], ["TopMetal2", 345.60, 971.56], ["TopMetal2", 673.60, 971.56], ["TopMetal2", 1001.60, 971.56], ["TopMetal2", 1329.60, 971.56], ["TopMetal2", 1657.60, 971.56], ["TopMetal2", 1985.60, 971.56], ["TopMetal2", 2313.60, 971.56], ["TopMetal2", 2641.60, 971.56], ["TopMetal2", 2969.60, 971.56], ["TopMetal2", 3297.60, 971.56], ["TopMetal2", 3625.60, 971.56], ["TopMetal2", 3953.60, 971.56], ["TopMetal2", 4281.60, 971.56], ["TopMetal2", 4609.60, 971.56], ["TopMetal2", 4937.60, 971.56], ["TopMetal2", 5265.60, 971.56], ["TopMetal2", 5593.60, 971.56], ["TopMetal2", 5921.60, 971.56], ["TopMetal2", 6249.60, 971.56], ["TopMetal2", 6577.60, 971.56], ["TopMetal2", 6905.60, 971.56], ["TopMetal2", 7233.60, 971.56], ["TopMetal2", 7561.60, 971.56],
    ["TopMetal2", 17.60, 1031.56], ["TopMetal2", 345.60, 1031.56], ["TopMetal2", 673.60, 1031.56], ["TopMetal2", 1001.60, 1031.56], ["TopMetal2", 1329.60, 1031.56], ["TopMetal2", 1657.60, 1031.56], ["TopMetal2", 1985.60, 1031.56], ["TopMetal2", 2313.60, 1031.56], ["TopMetal2", 2641.60, 1031.56], ["TopMetal2", 2969.60, 1031.56], ["TopMetal2", 3297.60, 1031.56], ["TopMetal2", 3625.60, 1031.56], ["TopMetal2", 3953.60, 1031.56], ["TopMetal2", 4281.60, 1031.56], ["TopMetal2", 4609.60, 1031.56], ["TopMetal2", 4937.60, 1031.56], ["TopMetal2", 5265.60, 1031.56], ["TopMetal2", 5593.60, 1031.56], ["TopMetal2", 5921.60, 1031.56], ["TopMetal2", 6249.60, 1031.56], ["TopMetal2", 6577.60, 1031.56], ["TopMetal2", 6905.60, 1031.56], ["TopMetal2", 7233.60, 1031.56], ["TopMetal2", 7561.60, 1031.56],
    ["TopMetal2", 17.60, 1091.56], ["TopMetal2", 345.60, 1091.56], ["TopMetal2", 673.60, 1091.56], ["TopMetal2", 1001.60, 1091.56], ["TopMetal2", 1329.60, 1091.56], ["TopMetal2", 1657.60, 1091.56], ["TopMetal2", 1985.60, 1091.56], ["TopMetal2", 2313.60, 1091.56], ["TopMetal2", 2641.60, 1091.56], ["TopMetal2", 2969.60, 1091.56], ["TopMetal2", 3297.60, 1091.56], ["TopMetal2", 3625.60, 1091.56], ["TopMetal2", 3953.60, 1091.56], ["TopMetal2", 4281.60, 1091.56], ["TopMetal2", 4609.60, 1091.56], ["TopMetal2", 4937.60, 1091.56], ["TopMetal2", 5265.60, 1091.56], ["TopMetal2", 5593.60, 1091.56], ["TopMetal2", 5921.60, 1091.56], ["TopMetal2", 6249.60, 1091.56], ["TopMetal2", 6577.60, 1091.56], ["TopMetal2", 6905.60, 1091.56], ["TopMetal2", 7233.60, 1091.56], ["TopMetal2", 7561.60, 1091.56],
    ["TopMetal2", 17.60, 1151.56], ["TopMetal2", 345.60, 1151.56], ["TopMetal2", 673.60, 1151.56], ["TopMetal2", 1001.60, 1151.56], ["TopMetal2", 1329.60, 1151.56], ["TopMetal2", 1657.60, 1151.56], ["TopMetal2", 1985.60, 1151.56], ["TopMetal2", 2313.60, 1151.56], ["TopMetal2", 2641.60, 1151.56], ["TopMetal2", 2969.60, 1151.56], ["TopMetal2", 3297.60, 1151.56], ["TopMetal2", 3625.60, 1151.56], ["TopMetal2", 3953.60, 1151.56], ["TopMetal2", 4281.60, 1151.56], ["TopMetal2", 4609.60, 1151.56], ["TopMetal2", 4937.60, 1151.56], ["TopMetal2", 5265.60, 1151.56], ["TopMetal2", 5593.60, 1151.56], ["TopMetal2", 5921.60, 1151.56], ["TopMetal2", 6249.60, 1151.56], ["TopMetal2", 6577.60, 1151.56], ["TopMetal2", 6905.60, 1151.56], ["TopMetal2", 7233.60, 1151.56], ["TopMetal2", 7561.60, 1151.56],
    ["TopMetal2", 17.60, 1211.56], ["TopMetal2", 345.60, 1211.56], ["TopMetal2", 673.60, 1211.56], ["TopMetal2", 1001.60, 1211.56], ["TopMetal2", 1329.60, 1211.56], ["TopMetal2", 1657.60, 1211.56], ["TopMetal2", 1985.60, 1211.56], ["TopMetal2", 2313.60, 1211.56], ["TopMetal2", 2641.60, 1211.56], ["TopMetal2", 2969.60, 1211.56], ["TopMetal2", 3297.60, 1211.56], ["TopMetal2", 3625.60, 1211.56], ["TopMetal2", 3953.60, 1211.56], ["TopMetal2", 4281.60, 1211.56], ["TopMetal2", 4609.60, 1211.56], ["TopMetal2", 4937.60, 1211.56], ["TopMetal2", 5265.60, 1211.56], ["TopMetal2", 5593.60, 1211.56], ["TopMetal2", 5921.60, 1211.56], ["TopMetal2", 6249.60, 1211.56], ["TopMetal2", 6577.60, 1211.56], ["TopMetal2", 6905.60, 1211.56], ["TopMetal2", 7233.60, 1211.56], ["TopMetal2", 7561.60, 1211.56],
    ["TopMetal2", 17.60, 1271.56], ["TopMetal2", 345.60, 1271.56], ["TopMetal2", 673.60, 1271.56], ["TopMetal2", 1001.60, 1271.56], ["TopMetal2", 1329.60, 1271.56], ["TopMetal2", 1657.60, 1271.56], ["TopMetal2", 1985.60, 1271.56], ["TopMetal2", 2313.60, 1271.56], ["TopMetal2", 2641.60, 1271.56], ["TopMetal2", 2969.60, 1271.56], ["TopMetal2", 3297.60, 1271.56], ["TopMetal2", 3625.60, 1271.56], ["TopMetal2", 3953.60, 1271.56], ["TopMetal2", 4281.60, 1271.56], ["TopMetal2", 4609.60, 1271.56], ["TopMetal2", 4937.60, 1271.56], ["TopMetal2", 5265.60, 1271.56], ["TopMetal2", 5593.60, 1271.56], ["TopMetal2", 5921.60, 1271.56], ["TopMetal2", 6249.60, 1271.56], ["TopMetal2", 6577.60, 1271.56], ["TopMetal2", 6905.60, 1271.56], ["TopMetal2", 7233.60, 1271.56], ["TopMetal2", 7561.60, 1271.56],
    ["TopMetal2", 17.60, 1331.56], ["TopMetal2", 345.60, 1331.56], ["TopMetal2", 673.60, 1331.56], ["TopMetal2", 1001.60, 1331.56], ["TopMetal2", 1329.60, 1331.56], ["TopMetal2", 1657.60, 1331.56], ["TopMetal2", 1985.60, 1331.56], ["TopMetal2", 2313.60, 1331.56], ["TopMetal2", 2641.60, 1331.56], ["TopMetal2", 2969.60, 1331.56], ["TopMetal2", 3297.60, 1331.56], ["TopMetal2", 3625.60, 1331.56], ["TopMetal2", 3953.60, 1331.56], ["TopMetal2", 4281.60, 1331.56], ["TopMetal2", 4609.60, 1331.56], ["TopMetal2", 4937.60, 1331.56], ["TopMetal2", 5265.60, 1331.56], ["TopMetal2", 5593.60, 1331.56], ["TopMetal2", 5921.60, 1331.56], ["TopMetal2", 6249.60, 1331.56], ["TopMetal2", 6577.60, 1331.56], ["TopMetal2", 6905.60, 1331.56], ["TopMetal2", 7233.60, 1331.56], ["TopMetal2", 7561.60, 1331.56],
    ["TopMetal2", 17.60, 1391.56], ["TopMetal2", 345.60, 1391.56], ["TopMetal2", 673.60, 1391.56], ["TopMetal2", 1001.60, 1391.56], ["TopMetal2", 1329.60, 1391.56], ["TopMetal2", 1657.60, 1391.56], ["TopMetal2", 1985.60, 1391.56], ["TopMetal2", 2313.60, 1391.56], ["TopMetal2", 2641.60, 1391.56], ["TopMetal2", 2969.60, 1391.56], ["TopMetal2", 3297.60, 1391.56], ["TopMetal2", 3625.60, 1391.56], ["TopMetal2", 3953.60, 1391.56], ["TopMetal2", 4281.60, 1391.56], ["TopMetal2", 4609.60, 1391.56], ["TopMetal2", 4937.60, 1391.56], ["TopMetal2", 5265.60, 1391.56], ["TopMetal2", 5593.60, 1391.56], ["TopMetal2", 5921.60, 1391.56], ["TopMetal2", 6249.60, 1391.56], ["TopMetal2", 6577.60, 1391.56], ["TopMetal2", 6905.60, 1391.56], ["TopMetal2", 7233.60, 1391.56], ["TopMetal2", 7561.60, 1391.56],
    ["TopMetal2", 17.60, 1451.56], ["TopMetal2", 345.60, 1451.56], ["TopMetal2", 673.60, 1451.56], ["TopMetal2", 1001.60, 1451.56], ["TopMetal2", 1329.60, 1451.56], ["TopMetal2", 1657.60, 1451.56], ["TopMetal2", 1985.60, 1451.56], ["TopMetal2", 2313.60, 1451.56], ["TopMetal2", 2641.60, 1451.56], ["TopMetal2", 2969.60, 1451.56], ["TopMetal2", 3297.60, 1451.56], ["TopMetal2", 3625.60, 1451.56], ["TopMetal2", 3953.60, 1451.56], ["TopMetal2", 4281.60, 1451.56], ["TopMetal2", 4609.60, 1451.56], ["TopMetal2", 4937.60, 1451.56], ["TopMetal2", 5265.60, 1451.56], ["TopMetal2", 5593.60, 1451.56], ["TopMetal2", 5921.60, 1451.56], ["TopMetal2", 6249.60, 1451.56], ["TopMetal2", 6577.60, 1451.56], ["TopMetal2", 6905.60, 1451.56], ["TopMetal2", 7233.60, 1451.56], ["TopMetal2", 7561.60, 1451.56],
]


