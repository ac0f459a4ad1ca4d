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

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.second_stage"]
modes  = ["func"]
reason = "the synchronized core reset clears the ring node's copy of core_ready at once, so that no ring access is accepted once the core is in reset; it is released while core_ready is still low for the memory clear, so both flops leave reset with their input at the reset value and the release needs no synchronizer on clk_ring"

# ==========================================================================
# Power feed points
# ==========================================================================

# The chip grid is taken to join each TopMetal2 strap of the top where one of
# its own straps crosses it, every ten pitches of the top's TopMetal1 straps
# (328 um). The lists are written from the routed layout by
# flow/top/power_sources.tcl.
[power]
sources.VDD = [
    ["TopMetal2", 8.00, 27.56], ["TopMetal2", 336.00, 27.56], ["TopMetal2", 664.00, 27.56], ["TopMetal2", 992.00, 27.56], ["TopMetal2", 1320.00, 27.56], ["TopMetal2", 1648.00, 27.56], ["TopMetal2", 1976.00, 27.56], ["TopMetal2", 2304.00, 27.56], ["TopMetal2", 2632.00, 27.56], ["TopMetal2", 2960.00, 27.56], ["TopMetal2", 3288.00, 27.56], ["TopMetal2", 3616.00, 27.56], ["TopMetal2", 3944.00, 27.56], ["TopMetal2", 4272.00, 27.56], ["TopMetal2", 4600.00, 27.56], ["TopMetal2", 4928.00, 27.56], ["TopMetal2", 5256.00, 27.56], ["TopMetal2", 5584.00, 27.56], ["TopMetal2", 5912.00, 27.56], ["TopMetal2", 6240.00, 27.56], ["TopMetal2", 6568.00, 27.56], ["TopMetal2", 6896.00, 27.56], ["TopMetal2", 7224.00, 27.56], ["TopMetal2", 7552.00, 27.56],
    ["TopMetal2", 8.00, 87.56], ["TopMetal2", 336.00, 87.56], ["TopMetal2", 664.00, 87.56], ["TopMetal2", 992.00, 87.56], ["TopMetal2", 1320.00, 87.56], ["TopMetal2", 1648.00, 87.56], ["TopMetal2", 1976.00, 87.56], ["TopMetal2", 2304.00, 87.56], ["TopMetal2", 2632.00, 87.56], ["TopMetal2", 2960.00, 87.56], ["TopMetal2", 3288.00, 87.56], ["TopMetal2", 3616.00, 87.56], ["TopMetal2", 3944.00, 87.56], ["TopMetal2", 4272.00, 87.56], ["TopMetal2", 4600.00, 87.56], ["TopMetal2", 4928.00, 87.56], ["TopMetal2", 5256.00, 87.56], ["TopMetal2", 5584.00, 87.56], ["TopMetal2", 5912.00, 87.56], ["TopMetal2", 6240.00, 87.56], ["TopMetal2", 6568.00, 87.56], ["TopMetal2", 6896.00, 87.56], ["TopMetal2", 7224.00, 87.56], ["TopMetal2", 7552.00, 87.56],
    ["TopMetal2", 8.00, 147.56], ["TopMetal2", 336.00, 147.56], ["TopMetal2", 664.00, 147.56], ["TopMetal2", 992.00, 147.56], ["TopMetal2", 1320.00, 147.56], ["TopMetal2", 1648.00, 147.56], ["TopMetal2", 1976.00, 147.56], ["TopMetal2", 2304.00, 147.56], ["TopMetal2", 2632.00, 147.56], ["TopMetal2", 2960.00, 147.56], ["TopMetal2", 3288.00, 147.56], ["TopMetal2", 3616.00, 147.56], ["TopMetal2", 3944.00, 147.56], ["TopMetal2", 4272.00, 147.56], ["TopMetal2", 4600.00, 147.56], ["TopMetal2", 4928.00, 147.56], ["TopMetal2", 5256.00, 147.56], ["TopMetal2", 5584.00, 147.56], ["TopMetal2", 5912.00, 147.56], ["TopMetal2", 6240.00, 147.56], ["TopMetal2", 6568.00, 147.56], ["TopMetal2", 6896.00, 147.56], ["TopMetal2", 7224.00, 147.56], ["TopMetal2", 7552.00, 147.56],
    ["TopMetal2", 8.00, 207.56], ["TopMetal2", 336.00, 207.56], ["TopMetal2", 664.00, 207.56], ["TopMetal2", 992.00, 207.56], ["TopMetal2", 1320.00, 207.56], ["TopMetal2", 1648.00, 207.56], ["TopMetal2", 1976.00, 207.56], ["TopMetal2", 2304.00, 207.56], ["TopMetal2", 2632.00, 207.56], ["TopMetal2", 2960.00, 207.56], ["TopMetal2", 3288.00, 207.56], ["TopMetal2", 3616.00, 207.56], ["TopMetal2", 3944.00, 207.56], ["TopMetal2", 4272.00, 207.56], ["TopMetal2", 4600.00, 207.56], ["TopMetal2", 4928.00, 207.56], ["TopMetal2", 5256.00, 207.56], ["TopMetal2", 5584.00, 207.56], ["TopMetal2", 5912.00, 207.56], ["TopMetal2", 6240.00, 207.56], ["TopMetal2", 6568.00, 207.56], ["TopMetal2", 6896.00, 207.56], ["TopMetal2", 7224.00, 207.56], ["TopMetal2", 7552.00, 207.56],
    ["TopMetal2", 8.00, 267.56], ["TopMetal2", 336.00, 267.56], ["TopMetal2", 664.00, 267.56], ["TopMetal2", 992.00, 267.56], ["TopMetal2", 1320.00, 267.56], ["TopMetal2", 1648.00, 267.56], ["TopMetal2", 1976.00, 267.56], ["TopMetal2", 2304.00, 267.56], ["TopMetal2", 2632.00, 267.56], ["TopMetal2", 2960.00, 267.56], ["TopMetal2", 3288.00, 267.56], ["TopMetal2", 3616.00, 267.56], ["TopMetal2", 3944.00, 267.56], ["TopMetal2", 4272.00, 267.56], ["TopMetal2", 4600.00, 267.56], ["TopMetal2", 4928.00, 267.56], ["TopMetal2", 5256.00, 267.56], ["TopMetal2", 5584.00, 267.56], ["TopMetal2", 5912.00, 267.56], ["TopMetal2", 6240.00, 267.56], ["TopMetal2", 6568.00, 267.56], ["TopMetal2", 6896.00, 267.56], ["TopMetal2", 7224.00, 267.56], ["TopMetal2", 7552.00, 267.56],
    ["TopMetal2", 8.00, 327.56], ["TopMetal2", 336.00, 327.56], ["TopMetal2", 664.00, 327.56], ["TopMetal2", 992.00, 327.56], ["TopMetal2", 1320.00, 327.56], ["TopMetal2", 1648.00, 327.56], ["TopMetal2", 1976.00, 327.56], ["TopMetal2", 2304.00, 327.56], ["TopMetal2", 2632.00, 327.56], ["TopMetal2", 2960.00, 327.56], ["TopMetal2", 3288.00, 327.56], ["TopMetal2", 3616.00, 327.56], ["TopMetal2", 3944.00, 327.56], ["TopMetal2", 4272.00, 327.56], ["TopMetal2", 4600.00, 327.56], ["TopMetal2", 4928.00, 327.56], ["TopMetal2", 5256.00, 327.56], ["TopMetal2", 5584.00, 327.56], ["TopMetal2", 5912.00, 327.56], ["TopMetal2", 6240.00, 327.56], ["TopMetal2", 6568.00, 327.56], ["TopMetal2", 6896.00, 327.56], ["TopMetal2", 7224.00, 327.56], ["TopMetal2", 7552.00, 327.56],
    ["TopMetal2", 8.00, 387.56], ["TopMetal2", 336.00, 387.56], ["TopMetal2", 664.00, 387.56], ["TopMetal2", 992.00, 387.56], ["TopMetal2", 1320.00, 387.56], ["TopMetal2", 1648.00, 387.56], ["TopMetal2", 1976.00, 387.56], ["TopMetal2", 2304.00, 387.56], ["TopMetal2", 2632.00, 387.56], ["TopMetal2", 2960.00, 387.56], ["TopMetal2", 3288.00, 387.56], ["TopMetal2", 3616.00, 387.56], ["TopMetal2", 3944.00, 387.56], ["TopMetal2", 4272.00, 387.56], ["TopMetal2", 4600.00, 387.56], ["TopMetal2", 4928.00, 387.56], ["TopMetal2", 5256.00, 387.56], ["TopMetal2", 5584.00, 387.56], ["TopMetal2", 5912.00, 387.56], ["TopMetal2", 6240.00, 387.56], ["TopMetal2", 6568.00, 387.56], ["TopMetal2", 6896.00, 387.56], ["TopMetal2", 7224.00, 387.56], ["TopMetal2", 7552.00, 387.56],
    ["TopMetal2", 8.00, 447.56], ["TopMetal2", 336.00, 447.56], ["TopMetal2", 664.00, 447.56], ["TopMetal2", 992.00, 447.56], ["TopMetal2", 1320.00, 447.56], ["TopMetal2", 1648.00, 447.56], ["TopMetal2", 1976.00, 447.56], ["TopMetal2", 2304.00, 447.56], ["TopMetal2", 2632.00, 447.56], ["TopMetal2", 2960.00, 447.56], ["TopMetal2", 3288.00, 447.56], ["TopMetal2", 3616.00, 447.56], ["TopMetal2", 3944.00, 447.56], ["TopMetal2", 4272.00, 447.56], ["TopMetal2", 4600.00, 447.56], ["TopMetal2", 4928.00, 447.56], ["TopMetal2", 5256.00, 447.56], ["TopMetal2", 5584.00, 447.56], ["TopMetal2", 5912.00, 447.56], ["TopMetal2", 6240.00, 447.56], ["TopMetal2", 6568.00, 447.56], ["TopMetal2", 6896.00, 447.56], ["TopMetal2", 7224.00, 447.56], ["TopMetal2", 7552.00, 447.56],
    ["TopMetal2", 8.00, 507.56], ["TopMetal2", 336.00, 507.56], ["TopMetal2", 664.00, 507.56], ["TopMetal2", 992.00, 507.56], ["TopMetal2", 1320.00, 507.56], ["TopMetal2", 1648.00, 507.56], ["TopMetal2", 1976.00, 507.56], ["TopMetal2", 2304.00, 507.56], ["TopMetal2", 2632.00, 507.56], ["TopMetal2", 2960.00, 507.56], ["TopMetal2", 3288.00, 507.56], ["TopMetal2", 3616.00, 507.56], ["TopMetal2", 3944.00, 507.56], ["TopMetal2", 4272.00, 507.56], ["TopMetal2", 4600.00, 507.56], ["TopMetal2", 4928.00, 507.56], ["TopMetal2", 5256.00, 507.56], ["TopMetal2", 5584.00, 507.56], ["TopMetal2", 5912.00, 507.56], ["TopMetal2", 6240.00, 507.56], ["TopMetal2", 6568.00, 507.56], ["TopMetal2", 6896.00, 507.56], ["TopMetal2", 7224.00, 507.56], ["TopMetal2", 7552.00, 507.56],
    ["TopMetal2", 8.00, 567.56], ["TopMetal2", 336.00, 567.56], ["TopMetal2", 664.00, 567.56], ["TopMetal2", 992.00, 567.56], ["TopMetal2", 1320.00, 567.56], ["TopMetal2", 1648.00, 567.56], ["TopMetal2", 1976.00, 567.56], ["TopMetal2", 2304.00, 567.56], ["TopMetal2", 2632.00, 567.56], ["TopMetal2", 2960.00, 567.56], ["TopMetal2", 3288.00, 567.56], ["TopMetal2", 3616.00, 567.56], ["TopMetal2", 3944.00, 567.56], ["TopMetal2", 4272.00, 567.56], ["TopMetal2", 4600.00, 567.56], ["TopMetal2", 4928.00, 567.56], ["TopMetal2", 5256.00, 567.56], ["TopMetal2", 5584.00, 567.56], ["TopMetal2", 5912.00, 567.56], ["TopMetal2", 6240.00, 567.56], ["TopMetal2", 6568.00, 567.56], ["TopMetal2", 6896.00, 567.56], ["TopMetal2", 7224.00, 567.56], ["TopMetal2", 7552.00, 567.56],
    ["TopMetal2", 8.00, 627.56], ["TopMetal2", 336.00, 627.56], ["TopMetal2", 664.00, 627.56], ["TopMetal2", 992.00, 627.56], ["TopMetal2", 1320.00, 627.56], ["TopMetal2", 1648.00, 627.56], ["TopMetal2", 1976.00, 627.56], ["TopMetal2", 2304.00, 627.56], ["TopMetal2", 2632.00, 627.56], ["TopMetal2", 2960.00, 627.56], ["TopMetal2", 3288.00, 627.56], ["TopMetal2", 3616.00, 627.56], ["TopMetal2", 3944.00, 627.56], ["TopMetal2", 4272.00, 627.56], ["TopMetal2", 4600.00, 627.56], ["TopMetal2", 4928.00, 627.56], ["TopMetal2", 5256.00, 627.56], ["TopMetal2", 5584.00, 627.56], ["TopMetal2", 5912.00, 627.56], ["TopMetal2", 6240.00, 627.56], ["TopMetal2", 6568.00, 627.56], ["TopMetal2", 6896.00, 627.56], ["TopMetal2", 7224.00, 627.56], ["TopMetal2", 7552.00, 627.56],
    ["TopMetal2", 8.00, 687.56], ["TopMetal2", 336.00, 687.56], ["TopMetal2", 664.00, 687.56], ["TopMetal2", 992.00, 687.56], ["TopMetal2", 1320.00, 687.56], ["TopMetal2", 1648.00, 687.56], ["TopMetal2", 1976.00, 687.56], ["TopMetal2", 2304.00, 687.56], ["TopMetal2", 2632.00, 687.56], ["TopMetal2", 2960.00, 687.56], ["TopMetal2", 3288.00, 687.56], ["TopMetal2", 3616.00, 687.56], ["TopMetal2", 3944.00, 687.56], ["TopMetal2", 4272.00, 687.56], ["TopMetal2", 4600.00, 687.56], ["TopMetal2", 4928.00, 687.56], ["TopMetal2", 5256.00, 687.56], ["TopMetal2", 5584.00, 687.56], ["TopMetal2", 5912.00, 687.56], ["TopMetal2", 6240.00, 687.56], ["TopMetal2", 6568.00, 687.56], ["TopMetal2", 6896.00, 687.56], ["TopMetal2", 7224.00, 687.56], ["TopMetal2", 7552.00, 687.56],
    ["TopMetal2", 8.00, 747.56], ["TopMetal2", 336.00, 747.56], ["TopMetal2", 664.00, 747.56], ["TopMetal2", 992.00, 747.56], ["TopMetal2", 1320.00, 747.56], ["TopMetal2", 1648.00, 747.56], ["TopMetal2", 1976.00, 747.56], ["TopMetal2", 2304.00, 747.56], ["TopMetal2", 2632.00, 747.56], ["TopMetal2", 2960.00, 747.56], ["TopMetal2", 3288.00, 747.56], ["TopMetal2", 3616.00, 747.56], ["TopMetal2", 3944.00, 747.56], ["TopMetal2", 4272.00, 747.56], ["TopMetal2", 4600.00, 747.56], ["TopMetal2", 4928.00, 747.56], ["TopMetal2", 5256.00, 747.56], ["TopMetal2", 5584.00, 747.56], ["TopMetal2", 5912.00, 747.56], ["TopMetal2", 6240.00, 747.56], ["TopMetal2", 6568.00, 747.56], ["TopMetal2", 6896.00, 747.56], ["TopMetal2", 7224.00, 747.56], ["TopMetal2", 7552.00, 747.56],
    ["TopMetal2", 8.00, 807.56], ["TopMetal2", 336.00, 807.56], ["TopMetal2", 664.00, 807.56], ["TopMetal2", 992.00, 807.56], ["TopMetal2", 1320.00, 807.56], ["TopMetal2", 1648.00, 807.56], ["TopMetal2", 1976.00, 807.56], ["TopMetal2", 2304.00, 807.56], ["TopMetal2", 2632.00, 807.56], ["TopMetal2", 2960.00, 807.56], ["TopMetal2", 3288.00, 807.56], ["TopMetal2", 3616.00, 807.56], ["TopMetal2", 3944.00, 807.56], ["TopMetal2", 4272.00, 807.56], ["TopMetal2", 4600.00, 807.56], ["TopMetal2", 4928.00, 807.56], ["TopMetal2", 5256.00, 807.56], ["TopMetal2", 5584.00, 807.56], ["TopMetal2", 5912.00, 807.56], ["TopMetal2", 6240.00, 807.56], ["TopMetal2", 6568.00, 807.56], ["TopMetal2", 6896.00, 807.56], ["TopMetal2", 7224.00, 807.56], ["TopMetal2", 7552.00, 807.56],
    ["TopMetal2", 8.00, 867.56], ["TopMetal2", 336.00, 867.56], ["TopMetal2", 664.00, 867.56], ["TopMetal2", 992.00, 867.56], ["TopMetal2", 1320.00, 867.56], ["TopMetal2", 1648.00, 867.56], ["TopMetal2", 1976.00, 867.56], ["TopMetal2", 2304.00, 867.56], ["TopMetal2", 2632.00, 867.56], ["TopMetal2", 2960.00, 867.56], ["TopMetal2", 3288.00, 867.56], ["TopMetal2", 3616.00, 867.56], ["TopMetal2", 3944.00, 867.56], ["TopMetal2", 4272.00, 867.56], ["TopMetal2", 4600.00, 867.56], ["TopMetal2", 4928.00, 867.56], ["TopMetal2", 5256.00, 867.56], ["TopMetal2", 5584.00, 867.56], ["TopMetal2", 5912.00, 867.56], ["TopMetal2", 6240.00, 867.56], ["TopMetal2", 6568.00, 867.56], ["TopMetal2", 6896.00, 867.56], ["TopMetal2", 7224.00, 867.56], ["TopMetal2", 7552.00, 867.56],
    ["TopMetal2", 8.00, 927.56], ["TopMetal2", 336.00, 927.56], ["TopMetal2", 664.00, 927.56], ["TopMetal2", 992.00, 927.56], ["TopMetal2", 1320.00, 927.56], ["TopMetal2", 1648.00, 927.56], ["TopMetal2", 1976.00, 927.56], ["TopMetal2", 2304.00, 927.56], ["TopMetal2", 2632.00, 927.56], ["TopMetal2", 2960.00, 927.56], ["TopMetal2", 3288.00, 927.56], ["TopMetal2", 3616.00, 927.56], ["TopMetal2", 3944.00, 927.56], ["TopMetal2", 4272.00, 927.56], ["TopMetal2", 4600.00, 927.56], ["TopMetal2", 4928.00, 927.56], ["TopMetal2", 5256.00, 927.56], ["TopMetal2", 5584.00, 927.56], ["TopMetal2", 5912.00, 927.56], ["TopMetal2", 6240.00, 927.56], ["TopMetal2", 6568.00, 927.56], ["TopMetal2", 6896.00, 927.56], ["TopMetal2", 7224.00, 927.56], ["TopMetal2", 7552.00, 927.56],
    ["TopMetal2", 8.00, 987.56], ["TopMetal2", 336.00, 987.56], ["TopMetal2", 664.00, 987.56], ["TopMetal2", 992.00, 987.56], ["TopMetal2", 1320.00, 987.56], ["TopMetal2", 1648.00, 987.56], ["TopMetal2", 1976.00, 987.56], ["TopMetal2", 2304.00, 987.56], ["TopMetal2", 2632.00, 987.56], ["TopMetal2", 2960.00, 987.56], ["TopMetal2", 3288.00, 987.56], ["TopMetal2", 3616.00, 987.56], ["TopMetal2", 3944.00, 987.56], ["TopMetal2", 4272.00, 987.56], ["TopMetal2", 4600.00, 987.56], ["TopMetal2", 4928.00, 987.56], ["TopMetal2", 5256.00, 987.56], ["TopMetal2", 5584.00, 987.56], ["TopMetal2", 5912.00, 987.56], ["TopMetal2", 6240.00, 987.56], ["TopMetal2", 6568.00, 987.56], ["TopMetal2", 6896.00, 987.56], ["TopMetal2", 7224.00, 987.56], ["TopMetal2", 7552.00, 987.56],
    ["TopMetal2", 8.00, 1047.56], ["TopMetal2", 336.00, 1047.56], ["TopMetal2", 664.00, 1047.56], ["TopMetal2", 992.00, 1047.56], ["TopMetal2", 1320.00, 1047.56], ["TopMetal2", 1648.00, 1047.56], ["TopMetal2", 1976.00, 1047.56], ["TopMetal2", 2304.00, 1047.56], ["TopMetal2", 2632.00, 1047.56], ["TopMetal2", 2960.00, 1047.56], ["TopMetal2", 3288.00, 1047.56], ["TopMetal2", 3616.00, 1047.56], ["TopMetal2", 3944.00, 1047.56], ["TopMetal2", 4272.00, 1047.56], ["TopMetal2", 4600.00, 1047.56], ["TopMetal2", 4928.00, 1047.56], ["TopMetal2", 5256.00, 1047.56], ["TopMetal2", 5584.00, 1047.56], ["TopMetal2", 5912.00, 1047.56], ["TopMetal2", 6240.00, 1047.56], ["TopMetal2", 6568.00, 1047.56], ["TopMetal2", 6896.00, 1047.56], ["TopMetal2", 7224.00, 1047.56], ["TopMetal2", 7552.00, 1047.56],
    ["TopMetal2", 8.00, 1107.56], ["TopMetal2", 336.00, 1107.56], ["TopMetal2", 664.00, 1107.56], ["TopMetal2", 992.00, 1107.56], ["TopMetal2", 1320.00, 1107.56], ["TopMetal2", 1648.00, 1107.56], ["TopMetal2", 1976.00, 1107.56], ["TopMetal2", 2304.00, 1107.56], ["TopMetal2", 2632.00, 1107.56], ["TopMetal2", 2960.00, 1107.56], ["TopMetal2", 3288.00, 1107.56], ["TopMetal2", 3616.00, 1107.56], ["TopMetal2", 3944.00, 1107.56], ["TopMetal2", 4272.00, 1107.56], ["TopMetal2", 4600.00, 1107.56], ["TopMetal2", 4928.00, 1107.56], ["TopMetal2", 5256.00, 1107.56], ["TopMetal2", 5584.00, 1107.56], ["TopMetal2", 5912.00, 1107.56], ["TopMetal2", 6240.00, 1107.56], ["TopMetal2", 6568.00, 1107.56], ["TopMetal2", 6896.00, 1107.56], ["TopMetal2", 7224.00, 1107.56], ["TopMetal2", 7552.00, 1107.56],
    ["TopMetal2", 8.00, 1167.56], ["TopMetal2", 336.00, 1167.56], ["TopMetal2", 664.00, 1167.56], ["TopMetal2", 992.00, 1167.56], ["TopMetal2", 1320.00, 1167.56], ["TopMetal2", 1648.00, 1167.56], ["TopMetal2", 1976.00, 1167.56], ["TopMetal2", 2304.00, 1167.56], ["TopMetal2", 2632.00, 1167.56], ["TopMetal2", 2960.00, 1167.56], ["TopMetal2", 3288.00, 1167.56], ["TopMetal2", 3616.00, 1167.56], ["TopMetal2", 3944.00, 1167.56], ["TopMetal2", 4272.00, 1167.56], ["TopMetal2", 4600.00, 1167.56], ["TopMetal2", 4928.00, 1167.56], ["TopMetal2", 5256.00, 1167.56], ["TopMetal2", 5584.00, 1167.56], ["TopMetal2", 5912.00, 1167.56], ["TopMetal2", 6240.00, 1167.56], ["TopMetal2", 6568.00, 1167.56], ["TopMetal2", 6896.00, 1167.56], ["TopMetal2", 7224.00, 1167.56], ["TopMetal2", 7552.00, 1167.56],
    ["TopMetal2", 8.00, 1227.56], ["TopMetal2", 336.00, 1227.56], ["TopMetal2", 664.00, 1227.56], ["TopMetal2", 992.00, 1227.56], ["TopMetal2", 1320.00, 1227.56], ["TopMetal2", 1648.00, 1227.56], ["TopMetal2", 1976.00, 1227.56], ["TopMetal2", 2304.00, 1227.56], ["TopMetal2", 2632.00, 1227.56], ["TopMetal2", 2960.00, 1227.56], ["TopMetal2", 3288.00, 1227.56], ["TopMetal2", 3616.00, 1227.56], ["TopMetal2", 3944.00, 1227.56], ["TopMetal2", 4272.00, 1227.56], ["TopMetal2", 4600.00, 1227.56], ["TopMetal2", 4928.00, 1227.56], ["TopMetal2", 5256.00, 1227.56], ["TopMetal2", 5584.00, 1227.56], ["TopMetal2", 5912.00, 1227.56], ["TopMetal2", 6240.00, 1227.56], ["TopMetal2", 6568.00, 1227.56], ["TopMetal2", 6896.00, 1227.56], ["TopMetal2", 7224.00, 1227.56], ["TopMetal2", 7552.00, 1227.56],
    ["TopMetal2", 8.00, 1287.56], ["TopMetal2", 336.00, 1287.56], ["TopMetal2", 664.00, 1287.56], ["TopMetal2", 992.00, 1287.56], ["TopMetal2", 1320.00, 1287.56], ["TopMetal2", 1648.00, 1287.56], ["TopMetal2", 1976.00, 1287.56], ["TopMetal2", 2304.00, 1287.56], ["TopMetal2", 2632.00, 1287.56], ["TopMetal2", 2960.00, 1287.56], ["TopMetal2", 3288.00, 1287.56], ["TopMetal2", 3616.00, 1287.56], ["TopMetal2", 3944.00, 1287.56], ["TopMetal2", 4272.00, 1287.56], ["TopMetal2", 4600.00, 1287.56], ["TopMetal2", 4928.00, 1287.56], ["TopMetal2", 5256.00, 1287.56], ["TopMetal2", 5584.00, 1287.56], ["TopMetal2", 5912.00, 1287.56], ["TopMetal2", 6240.00, 1287.56], ["TopMetal2", 6568.00, 1287.56], ["TopMetal2", 6896.00, 1287.56], ["TopMetal2", 7224.00, 1287.56], ["TopMetal2", 7552.00, 1287.56],
    ["TopMetal2", 8.00, 1347.56], ["TopMetal2", 336.00, 1347.56], ["TopMetal2", 664.00, 1347.56], ["TopMetal2", 992.00, 1347.56], ["TopMetal2", 1320.00, 1347.56], ["TopMetal2", 1648.00, 1347.56], ["TopMetal2", 1976.00, 1347.56], ["TopMetal2", 2304.00, 1347.56], ["TopMetal2", 2632.00, 1347.56], ["TopMetal2", 2960.00, 1347.56], ["TopMetal2", 3288.00, 1347.56], ["TopMetal2", 3616.00, 1347.56], ["TopMetal2", 3944.00, 1347.56], ["TopMetal2", 4272.00, 1347.56], ["TopMetal2", 4600.00, 1347.56], ["TopMetal2", 4928.00, 1347.56], ["TopMetal2", 5256.00, 1347.56], ["TopMetal2", 5584.00, 1347.56], ["TopMetal2", 5912.00, 1347.56], ["TopMetal2", 6240.00, 1347.56], ["TopMetal2", 6568.00, 1347.56], ["TopMetal2", 6896.00, 1347.56], ["TopMetal2", 7224.00, 1347.56], ["TopMetal2", 7552.00, 1347.56],
    ["TopMetal2", 8.00, 1407.56], ["TopMetal2", 336.00, 1407.56], ["TopMetal2", 664.00, 1407.56], ["TopMetal2", 992.00, 1407.56], ["TopMetal2", 1320.00, 1407.56], ["TopMetal2", 1648.00, 1407.56], ["TopMetal2", 1976.00, 1407.56], ["TopMetal2", 2304.00, 1407.56], ["TopMetal2", 2632.00, 1407.56], ["TopMetal2", 2960.00, 1407.56], ["TopMetal2", 3288.00, 1407.56], ["TopMetal2", 3616.00, 1407.56], ["TopMetal2", 3944.00, 1407.56], ["TopMetal2", 4272.00, 1407.56], ["TopMetal2", 4600.00, 1407.56], ["TopMetal2", 4928.00, 1407.56], ["TopMetal2", 5256.00, 1407.56], ["TopMetal2", 5584.00, 1407.56], ["TopMetal2", 5912.00, 1407.56], ["TopMetal2", 6240.00, 1407.56], ["TopMetal2", 6568.00, 1407.56], ["TopMetal2", 6896.00, 1407.56], ["TopMetal2", 7224.00, 1407.56], ["TopMetal2", 7552.00, 1407.56],
    ["TopMetal2", 8.00, 1467.56], ["TopMetal2", 336.00, 1467.56], ["TopMetal2", 664.00, 1467.56], ["TopMetal2", 992.00, 1467.56], ["TopMetal2", 1320.00, 1467.56], ["TopMetal2", 1648.00, 1467.56], ["TopMetal2", 1976.00, 1467.56], ["TopMetal2", 2304.00, 1467.56], ["TopMetal2", 2632.00, 1467.56], ["TopMetal2", 2960.00, 1467.56], ["TopMetal2", 3288.00, 1467.56], ["TopMetal2", 3616.00, 1467.56], ["TopMetal2", 3944.00, 1467.56], ["TopMetal2", 4272.00, 1467.56], ["TopMetal2", 4600.00, 1467.56], ["TopMetal2", 4928.00, 1467.56], ["TopMetal2", 5256.00, 1467.56], ["TopMetal2", 5584.00, 1467.56], ["TopMetal2", 5912.00, 1467.56], ["TopMetal2", 6240.00, 1467.56], ["TopMetal2", 6568.00, 1467.56], ["TopMetal2", 6896.00, 1467.56], ["TopMetal2", 7224.00, 1467.56], ["TopMetal2", 7552.00, 1467.56],
]
sources.VSS = [
    ["TopMetal2", 8.00, 11.56], ["TopMetal2", 336.00, 11.56], ["TopMetal2", 664.00, 11.56], ["TopMetal2", 992.00, 11.56], ["TopMetal2", 1320.00, 11.56], ["TopMetal2", 1648.00, 11.56], ["TopMetal2", 1976.00, 11.56], ["TopMetal2", 2304.00, 11.56], ["TopMetal2", 2632.00, 11.56], ["TopMetal2", 2960.00, 11.56], ["TopMetal2", 3288.00, 11.56], ["TopMetal2", 3616.00, 11.56], ["TopMetal2", 3944.00, 11.56], ["TopMetal2", 4272.00, 11.56], ["TopMetal2", 4600.00, 11.56], ["TopMetal2", 4928.00, 11.56], ["TopMetal2", 5256.00, 11.56], ["TopMetal2", 5584.00, 11.56], ["TopMetal2", 5912.00, 11.56], ["TopMetal2", 6240.00, 11.56], ["TopMetal2", 6568.00, 11.56], ["TopMetal2", 6896.00, 11.56], ["TopMetal2", 7224.00, 11.56], ["TopMetal2", 7552.00, 11.56],
    ["TopMetal2", 8.00, 71.56], ["TopMetal2", 336.00, 71.56], ["TopMetal2", 664.00, 71.56], ["TopMetal2", 992.00, 71.56], ["TopMetal2", 1320.00, 71.56], ["TopMetal2", 1648.00, 71.56], ["TopMetal2", 1976.00, 71.56], ["TopMetal2", 2304.00, 71.56], ["TopMetal2", 2632.00, 71.56], ["TopMetal2", 2960.00, 71.56], ["TopMetal2", 3288.00, 71.56], ["TopMetal2", 3616.00, 71.56], ["TopMetal2", 3944.00, 71.56], ["TopMetal2", 4272.00, 71.56], ["TopMetal2", 4600.00, 71.56], ["TopMetal2", 4928.00, 71.56], ["TopMetal2", 5256.00, 71.56], ["TopMetal2", 5584.00, 71.56], ["TopMetal2", 5912.00, 71.56], ["TopMetal2", 6240.00, 71.56], ["TopMetal2", 6568.00, 71.56], ["TopMetal2", 6896.00, 71.56], ["TopMetal2", 7224.00, 71.56], ["TopMetal2", 7552.00, 71.56],
    ["TopMetal2", 8.00, 131.56], ["TopMetal2", 336.00, 131.56], ["TopMetal2", 664.00, 131.56], ["TopMetal2", 992.00, 131.56], ["TopMetal2", 1320.00, 131.56], ["TopMetal2", 1648.00, 131.56], ["TopMetal2", 1976.00, 131.56], ["TopMetal2", 2304.00, 131.56], ["TopMetal2", 2632.00, 131.56], ["TopMetal2", 2960.00, 131.56], ["TopMetal2", 3288.00, 131.56], ["TopMetal2", 3616.00, 131.56], ["TopMetal2", 3944.00, 131.56], ["TopMetal2", 4272.00, 131.56], ["TopMetal2", 4600.00, 131.56], ["TopMetal2", 4928.00, 131.56], ["TopMetal2", 5256.00, 131.56], ["TopMetal2", 5584.00, 131.56], ["TopMetal2", 5912.00, 131.56], ["TopMetal2", 6240.00, 131.56], ["TopMetal2", 6568.00, 131.56], ["TopMetal2", 6896.00, 131.56], ["TopMetal2", 7224.00, 131.56], ["TopMetal2", 7552.00, 131.56],
    ["TopMetal2", 8.00, 191.56], ["TopMetal2", 336.00, 191.56], ["TopMetal2", 664.00, 191.56], ["TopMetal2", 992.00, 191.56], ["TopMetal2", 1320.00, 191.56], ["TopMetal2", 1648.00, 191.56], ["TopMetal2", 1976.00, 191.56], ["TopMetal2", 2304.00, 191.56], ["TopMetal2", 2632.00, 191.56], ["TopMetal2", 2960.00, 191.56], ["TopMetal2", 3288.00, 191.56], ["TopMetal2", 3616.00, 191.56], ["TopMetal2", 3944.00, 191.56], ["TopMetal2", 4272.00, 191.56], ["TopMetal2", 4600.00, 191.56], ["TopMetal2", 4928.00, 191.56], ["TopMetal2", 5256.00, 191.56], ["TopMetal2", 5584.00, 191.56], ["TopMetal2", 5912.00, 191.56], ["TopMetal2", 6240.00, 191.56], ["TopMetal2", 6568.00, 191.56], ["TopMetal2", 6896.00, 191.56], ["TopMetal2", 7224.00, 191.56], ["TopMetal2", 7552.00, 191.56],
    ["TopMetal2", 8.00, 251.56], ["TopMetal2", 336.00, 251.56], ["TopMetal2", 664.00, 251.56], ["TopMetal2", 992.00, 251.56], ["TopMetal2", 1320.00, 251.56], ["TopMetal2", 1648.00, 251.56], ["TopMetal2", 1976.00, 251.56], ["TopMetal2", 2304.00, 251.56], ["TopMetal2", 2632.00, 251.56], ["TopMetal2", 2960.00, 251.56], ["TopMetal2", 3288.00, 251.56], ["TopMetal2", 3616.00, 251.56], ["TopMetal2", 3944.00, 251.56], ["TopMetal2", 4272.00, 251.56], ["TopMetal2", 4600.00, 251.56], ["TopMetal2", 4928.00, 251.56], ["TopMetal2", 5256.00, 251.56], ["TopMetal2", 5584.00, 251.56], ["TopMetal2", 5912.00, 251.56], ["TopMetal2", 6240.00, 251.56], ["TopMetal2", 6568.00, 251.56], ["TopMetal2", 6896.00, 251.56], ["TopMetal2", 7224.00, 251.56], ["TopMetal2", 7552.00, 251.56],
    ["TopMetal2", 8.00, 311.56], ["TopMetal2", 336.00, 311.56], ["TopMetal2", 664.00, 311.56], ["TopMetal2", 992.00, 311.56], ["TopMetal2", 1320.00, 311.56], ["TopMetal2", 1648.00, 311.56], ["TopMetal2", 1976.00, 311.56], ["TopMetal2", 2304.00, 311.56], ["TopMetal2", 2632.00, 311.56], ["TopMetal2", 2960.00, 311.56], ["TopMetal2", 3288.00, 311.56], ["TopMetal2", 3616.00, 311.56], ["TopMetal2", 3944.00, 311.56], ["TopMetal2", 4272.00, 311.56], ["TopMetal2", 4600.00, 311.56], ["TopMetal2", 4928.00, 311.56], ["TopMetal2", 5256.00, 311.56], ["TopMetal2", 5584.00, 311.56], ["TopMetal2", 5912.00, 311.56], ["TopMetal2", 6240.00, 311.56], ["TopMetal2", 6568.00, 311.56], ["TopMetal2", 6896.00, 311.56], ["TopMetal2", 7224.00, 311.56], ["TopMetal2", 7552.00, 311.56],
    ["TopMetal2", 8.00, 371.56], ["TopMetal2", 336.00, 371.56], ["TopMetal2", 664.00, 371.56], ["TopMetal2", 992.00, 371.56], ["TopMetal2", 1320.00, 371.56], ["TopMetal2", 1648.00, 371.56], ["TopMetal2", 1976.00, 371.56], ["TopMetal2", 2304.00, 371.56], ["TopMetal2", 2632.00, 371.56], ["TopMetal2", 2960.00, 371.56], ["TopMetal2", 3288.00, 371.56], ["TopMetal2", 3616.00, 371.56], ["TopMetal2", 3944.00, 371.56], ["TopMetal2", 4272.00, 371.56], ["TopMetal2", 4600.00, 371.56], ["TopMetal2", 4928.00, 371.56], ["TopMetal2", 5256.00, 371.56], ["TopMetal2", 5584.00, 371.56], ["TopMetal2", 5912.00, 371.56], ["TopMetal2", 6240.00, 371.56], ["TopMetal2", 6568.00, 371.56], ["TopMetal2", 6896.00, 371.56], ["TopMetal2", 7224.00, 371.56], ["TopMetal2", 7552.00, 371.56],
    ["TopMetal2", 8.00, 431.56], ["TopMetal2", 336.00, 431.56], ["TopMetal2", 664.00, 431.56], ["TopMetal2", 992.00, 431.56], ["TopMetal2", 1320.00, 431.56], ["TopMetal2", 1648.00, 431.56], ["TopMetal2", 1976.00, 431.56], ["TopMetal2", 2304.00, 431.56], ["TopMetal2", 2632.00, 431.56], ["TopMetal2", 2960.00, 431.56], ["TopMetal2", 3288.00, 431.56], ["TopMetal2", 3616.00, 431.56], ["TopMetal2", 3944.00, 431.56], ["TopMetal2", 4272.00, 431.56], ["TopMetal2", 4600.00, 431.56], ["TopMetal2", 4928.00, 431.56], ["TopMetal2", 5256.00, 431.56], ["TopMetal2", 5584.00, 431.56], ["TopMetal2", 5912.00, 431.56], ["TopMetal2", 6240.00, 431.56], ["TopMetal2", 6568.00, 431.56], ["TopMetal2", 6896.00, 431.56], ["TopMetal2", 7224.00, 431.56], ["TopMetal2", 7552.00, 431.56],
    ["TopMetal2", 8.00, 491.56], ["TopMetal2", 336.00, 491.56], ["TopMetal2", 664.00, 491.56], ["TopMetal2", 992.00, 491.56], ["TopMetal2", 1320.00, 491.56], ["TopMetal2", 1648.00, 491.56], ["TopMetal2", 1976.00, 491.56], ["TopMetal2", 2304.00, 491.56], ["TopMetal2", 2632.00, 491.56], ["TopMetal2", 2960.00, 491.56], ["TopMetal2", 3288.00, 491.56], ["TopMetal2", 3616.00, 491.56], ["TopMetal2", 3944.00, 491.56], ["TopMetal2", 4272.00, 491.56], ["TopMetal2", 4600.00, 491.56], ["TopMetal2", 4928.00, 491.56], ["TopMetal2", 5256.00, 491.56], ["TopMetal2", 5584.00, 491.56], ["TopMetal2", 5912.00, 491.56], ["TopMetal2", 6240.00, 491.56], ["TopMetal2", 6568.00, 491.56], ["TopMetal2", 6896.00, 491.56], ["TopMetal2", 7224.00, 491.56], ["TopMetal2", 7552.00, 491.56],
    ["TopMetal2", 8.00, 551.56], ["TopMetal2", 336.00, 551.56], ["TopMetal2", 664.00, 551.56], ["TopMetal2", 992.00, 551.56], ["TopMetal2", 1320.00, 551.56], ["TopMetal2", 1648.00, 551.56], ["TopMetal2", 1976.00, 551.56], ["TopMetal2", 2304.00, 551.56], ["TopMetal2", 2632.00, 551.56], ["TopMetal2", 2960.00, 551.56], ["TopMetal2", 3288.00, 551.56], ["TopMetal2", 3616.00, 551.56], ["TopMetal2", 3944.00, 551.56], ["TopMetal2", 4272.00, 551.56], ["TopMetal2", 4600.00, 551.56], ["TopMetal2", 4928.00, 551.56], ["TopMetal2", 5256.00, 551.56], ["TopMetal2", 5584.00, 551.56], ["TopMetal2", 5912.00, 551.56], ["TopMetal2", 6240.00, 551.56], ["TopMetal2", 6568.00, 551.56], ["TopMetal2", 6896.00, 551.56], ["TopMetal2", 7224.00, 551.56], ["TopMetal2", 7552.00, 551.56],
    ["TopMetal2", 8.00, 611.56], ["TopMetal2", 336.00, 611.56], ["TopMetal2", 664.00, 611.56], ["TopMetal2", 992.00, 611.56], ["TopMetal2", 1320.00, 611.56], ["TopMetal2", 1648.00, 611.56], ["TopMetal2", 1976.00, 611.56], ["TopMetal2", 2304.00, 611.56], ["TopMetal2", 2632.00, 611.56], ["TopMetal2", 2960.00, 611.56], ["TopMetal2", 3288.00, 611.56], ["TopMetal2", 3616.00, 611.56], ["TopMetal2", 3944.00, 611.56], ["TopMetal2", 4272.00, 611.56], ["TopMetal2", 4600.00, 611.56], ["TopMetal2", 4928.00, 611.56], ["TopMetal2", 5256.00, 611.56], ["TopMetal2", 5584.00, 611.56], ["TopMetal2", 5912.00, 611.56], ["TopMetal2", 6240.00, 611.56], ["TopMetal2", 6568.00, 611.56], ["TopMetal2", 6896.00, 611.56], ["TopMetal2", 7224.00, 611.56], ["TopMetal2", 7552.00, 611.56],
    ["TopMetal2", 8.00, 671.56], ["TopMetal2", 336.00, 671.56], ["TopMetal2", 664.00, 671.56], ["TopMetal2", 992.00, 671.56], ["TopMetal2", 1320.00, 671.56], ["TopMetal2", 1648.00, 671.56], ["TopMetal2", 1976.00, 671.56], ["TopMetal2", 2304.00, 671.56], ["TopMetal2", 2632.00, 671.56], ["TopMetal2", 2960.00, 671.56], ["TopMetal2", 3288.00, 671.56], ["TopMetal2", 3616.00, 671.56], ["TopMetal2", 3944.00, 671.56], ["TopMetal2", 4272.00, 671.56], ["TopMetal2", 4600.00, 671.56], ["TopMetal2", 4928.00, 671.56], ["TopMetal2", 5256.00, 671.56], ["TopMetal2", 5584.00, 671.56], ["TopMetal2", 5912.00, 671.56], ["TopMetal2", 6240.00, 671.56], ["TopMetal2", 6568.00, 671.56], ["TopMetal2", 6896.00, 671.56], ["TopMetal2", 7224.00, 671.56], ["TopMetal2", 7552.00, 671.56],
    ["TopMetal2", 8.00, 731.56], ["TopMetal2", 336.00, 731.56], ["TopMetal2", 664.00, 731.56], ["TopMetal2", 992.00, 731.56], ["TopMetal2", 1320.00, 731.56], ["TopMetal2", 1648.00, 731.56], ["TopMetal2", 1976.00, 731.56], ["TopMetal2", 2304.00, 731.56], ["TopMetal2", 2632.00, 731.56], ["TopMetal2", 2960.00, 731.56], ["TopMetal2", 3288.00, 731.56], ["TopMetal2", 3616.00, 731.56], ["TopMetal2", 3944.00, 731.56], ["TopMetal2", 4272.00, 731.56], ["TopMetal2", 4600.00, 731.56], ["TopMetal2", 4928.00, 731.56], ["TopMetal2", 5256.00, 731.56], ["TopMetal2", 5584.00, 731.56], ["TopMetal2", 5912.00, 731.56], ["TopMetal2", 6240.00, 731.56], ["TopMetal2", 6568.00, 731.56], ["TopMetal2", 6896.00, 731.56], ["TopMetal2", 7224.00, 731.56], ["TopMetal2", 7552.00, 731.56],
    ["TopMetal2", 8.00, 791.56], ["TopMetal2", 336.00, 791.56], ["TopMetal2", 664.00, 791.56], ["TopMetal2", 992.00, 791.56], ["TopMetal2", 1320.00, 791.56], ["TopMetal2", 1648.00, 791.56], ["TopMetal2", 1976.00, 791.56], ["TopMetal2", 2304.00, 791.56], ["TopMetal2", 2632.00, 791.56], ["TopMetal2", 2960.00, 791.56], ["TopMetal2", 3288.00, 791.56], ["TopMetal2", 3616.00, 791.56], ["TopMetal2", 3944.00, 791.56], ["TopMetal2", 4272.00, 791.56], ["TopMetal2", 4600.00, 791.56], ["TopMetal2", 4928.00, 791.56], ["TopMetal2", 5256.00, 791.56], ["TopMetal2", 5584.00, 791.56], ["TopMetal2", 5912.00, 791.56], ["TopMetal2", 6240.00, 791.56], ["TopMetal2", 6568.00, 791.56], ["TopMetal2", 6896.00, 791.56], ["TopMetal2", 7224.00, 791.56], ["TopMetal2", 7552.00, 791.56],
    ["TopMetal2", 8.00, 851.56], ["TopMetal2", 336.00, 851.56], ["TopMetal2", 664.00, 851.56], ["TopMetal2", 992.00, 851.56], ["TopMetal2", 1320.00, 851.56], ["TopMetal2", 1648.00, 851.56], ["TopMetal2", 1976.00, 851.56], ["TopMetal2", 2304.00, 851.56], ["TopMetal2", 2632.00, 851.56], ["TopMetal2", 2960.00, 851.56], ["TopMetal2", 3288.00, 851.56], ["TopMetal2", 3616.00, 851.56], ["TopMetal2", 3944.00, 851.56], ["TopMetal2", 4272.00, 851.56], ["TopMetal2", 4600.00, 851.56], ["TopMetal2", 4928.00, 851.56], ["TopMetal2", 5256.00, 851.56], ["TopMetal2", 5584.00, 851.56], ["TopMetal2", 5912.00, 851.56], ["TopMetal2", 6240.00, 851.56], ["TopMetal2", 6568.00, 851.56], ["TopMetal2", 6896.00, 851.56], ["TopMetal2", 7224.00, 851.56], ["TopMetal2", 7552.00, 851.56],
    ["TopMetal2", 8.00, 911.56], ["TopMetal2", 336.00, 911.56], ["TopMetal2", 664.00, 911.56], ["TopMetal2", 992.00, 911.56], ["TopMetal2", 1320.00, 911.56], ["TopMetal2", 1648.00, 911.56], ["TopMetal2", 1976.00, 911.56], ["TopMetal2", 2304.00, 911.56], ["TopMetal2", 2632.00, 911.56], ["TopMetal2", 2960.00, 911.56], ["TopMetal2", 3288.00, 911.56], ["TopMetal2", 3616.00, 911.56], ["TopMetal2", 3944.00, 911.56], ["TopMetal2", 4272.00, 911.56], ["TopMetal2", 4600.00, 911.56], ["TopMetal2", 4928.00, 911.56], ["TopMetal2", 5256.00, 911.56], ["TopMetal2", 5584.00, 911.56], ["TopMetal2", 5912.00, 911.56], ["TopMetal2", 6240.00, 911.56], ["TopMetal2", 6568.00, 911.56], ["TopMetal2", 6896.00, 911.56], ["TopMetal2", 7224.00, 911.56], ["TopMetal2", 7552.00, 911.56],
    ["TopMetal2", 8.00, 971.56], ["TopMetal2", 336.00, 971.56], ["TopMetal2", 664.00, 971.56], ["TopMetal2", 992.00, 971.56], ["TopMetal2", 1320.00, 971.56], ["TopMetal2", 1648.00, 971.56], ["TopMetal2", 1976.00, 971.56], ["TopMetal2", 2304.00, 971.56], ["TopMetal2", 2632.00, 971.56], ["TopMetal2", 2960.00, 971.56], ["TopMetal2", 3288.00, 971.56], ["TopMetal2", 3616.00, 971.56], ["TopMetal2", 3944.00, 971.56], ["TopMetal2", 4272.00, 971.56], ["TopMetal2", 4600.00, 971.56], ["TopMetal2", 4928.00, 971.56], ["TopMetal2", 5256.00, 971.56], ["TopMetal2", 5584.00, 971.56], ["TopMetal2", 5912.00, 971.56], ["TopMetal2", 6240.00, 971.56], ["TopMetal2", 6568.00, 971.56], ["TopMetal2", 6896.00, 971.56], ["TopMetal2", 7224.00, 971.56], ["TopMetal2", 7552.00, 971.56],
    ["TopMetal2", 8.00, 1031.56], ["TopMetal2", 336.00, 1031.56], ["TopMetal2", 664.00, 1031.56], ["TopMetal2", 992.00, 1031.56], ["TopMetal2", 1320.00, 1031.56], ["TopMetal2", 1648.00, 1031.56], ["TopMetal2", 1976.00, 1031.56], ["TopMetal2", 2304.00, 1031.56], ["TopMetal2", 2632.00, 1031.56], ["TopMetal2", 2960.00, 1031.56], ["TopMetal2", 3288.00, 1031.56], ["TopMetal2", 3616.00, 1031.56], ["TopMetal2", 3944.00, 1031.56], ["TopMetal2", 4272.00, 1031.56], ["TopMetal2", 4600.00, 1031.56], ["TopMetal2", 4928.00, 1031.56], ["TopMetal2", 5256.00, 1031.56], ["TopMetal2", 5584.00, 1031.56], ["TopMetal2", 5912.00, 1031.56], ["TopMetal2", 6240.00, 1031.56], ["TopMetal2", 6568.00, 1031.56], ["TopMetal2", 6896.00, 1031.56], ["TopMetal2", 7224.00, 1031.56], ["TopMetal2", 7552.00, 1031.56],
    ["TopMetal2", 8.00, 1091.56], ["TopMetal2", 336.00, 1091.56], ["TopMetal2", 664.00, 1091.56], ["TopMetal2", 992.00, 1091.56], ["TopMetal2", 1320.00, 1091.56], ["TopMetal2", 1648.00, 1091.56], ["TopMetal2", 1976.00, 1091.56], ["TopMetal2", 2304.00, 1091.56], ["TopMetal2", 2632.00, 1091.56], ["TopMetal2", 2960.00, 1091.56], ["TopMetal2", 3288.00, 1091.56], ["TopMetal2", 3616.00, 1091.56], ["TopMetal2", 3944.00, 1091.56], ["TopMetal2", 4272.00, 1091.56], ["TopMetal2", 4600.00, 1091.56], ["TopMetal2", 4928.00, 1091.56], ["TopMetal2", 5256.00, 1091.56], ["TopMetal2", 5584.00, 1091.56], ["TopMetal2", 5912.00, 1091.56], ["TopMetal2", 6240.00, 1091.56], ["TopMetal2", 6568.00, 1091.56], ["TopMetal2", 6896.00, 1091.56], ["TopMetal2", 7224.00, 1091.56], ["TopMetal2", 7552.00, 1091.56],
    ["TopMetal2", 8.00, 1151.56], ["TopMetal2", 336.00, 1151.56], ["TopMetal2", 664.00, 1151.56], ["TopMetal2", 992.00, 1151.56], ["TopMetal2", 1320.00, 1151.56], ["TopMetal2", 1648.00, 1151.56], ["TopMetal2", 1976.00, 1151.56], ["TopMetal2", 2304.00, 1151.56], ["TopMetal2", 2632.00, 1151.56], ["TopMetal2", 2960.00, 1151.56], ["TopMetal2", 3288.00, 1151.56], ["TopMetal2", 3616.00, 1151.56], ["TopMetal2", 3944.00, 1151.56], ["TopMetal2", 4272.00, 1151.56], ["TopMetal2", 4600.00, 1151.56], ["TopMetal2", 4928.00, 1151.56], ["TopMetal2", 5256.00, 1151.56], ["TopMetal2", 5584.00, 1151.56], ["TopMetal2", 5912.00, 1151.56], ["TopMetal2", 6240.00, 1151.56], ["TopMetal2", 6568.00, 1151.56], ["TopMetal2", 6896.00, 1151.56], ["TopMetal2", 7224.00, 1151.56], ["TopMetal2", 7552.00, 1151.56],
    ["TopMetal2", 8.00, 1211.56], ["TopMetal2", 336.00, 1211.56], ["TopMetal2", 664.00, 1211.56], ["TopMetal2", 992.00, 1211.56], ["TopMetal2", 1320.00, 1211.56], ["TopMetal2", 1648.00, 1211.56], ["TopMetal2", 1976.00, 1211.56], ["TopMetal2", 2304.00, 1211.56], ["TopMetal2", 2632.00, 1211.56], ["TopMetal2", 2960.00, 1211.56], ["TopMetal2", 3288.00, 1211.56], ["TopMetal2", 3616.00, 1211.56], ["TopMetal2", 3944.00, 1211.56], ["TopMetal2", 4272.00, 1211.56], ["TopMetal2", 4600.00, 1211.56], ["TopMetal2", 4928.00, 1211.56], ["TopMetal2", 5256.00, 1211.56], ["TopMetal2", 5584.00, 1211.56], ["TopMetal2", 5912.00, 1211.56], ["TopMetal2", 6240.00, 1211.56], ["TopMetal2", 6568.00, 1211.56], ["TopMetal2", 6896.00, 1211.56], ["TopMetal2", 7224.00, 1211.56], ["TopMetal2", 7552.00, 1211.56],
    ["TopMetal2", 8.00, 1271.56], ["TopMetal2", 336.00, 1271.56], ["TopMetal2", 664.00, 1271.56], ["TopMetal2", 992.00, 1271.56], ["TopMetal2", 1320.00, 1271.56], ["TopMetal2", 1648.00, 1271.56], ["TopMetal2", 1976.00, 1271.56], ["TopMetal2", 2304.00, 1271.56], ["TopMetal2", 2632.00, 1271.56], ["TopMetal2", 2960.00, 1271.56], ["TopMetal2", 3288.00, 1271.56], ["TopMetal2", 3616.00, 1271.56], ["TopMetal2", 3944.00, 1271.56], ["TopMetal2", 4272.00, 1271.56], ["TopMetal2", 4600.00, 1271.56], ["TopMetal2", 4928.00, 1271.56], ["TopMetal2", 5256.00, 1271.56], ["TopMetal2", 5584.00, 1271.56], ["TopMetal2", 5912.00, 1271.56], ["TopMetal2", 6240.00, 1271.56], ["TopMetal2", 6568.00, 1271.56], ["TopMetal2", 6896.00, 1271.56], ["TopMetal2", 7224.00, 1271.56], ["TopMetal2", 7552.00, 1271.56],
    ["TopMetal2", 8.00, 1331.56], ["TopMetal2", 336.00, 1331.56], ["TopMetal2", 664.00, 1331.56], ["TopMetal2", 992.00, 1331.56], ["TopMetal2", 1320.00, 1331.56], ["TopMetal2", 1648.00, 1331.56], ["TopMetal2", 1976.00, 1331.56], ["TopMetal2", 2304.00, 1331.56], ["TopMetal2", 2632.00, 1331.56], ["TopMetal2", 2960.00, 1331.56], ["TopMetal2", 3288.00, 1331.56], ["TopMetal2", 3616.00, 1331.56], ["TopMetal2", 3944.00, 1331.56], ["TopMetal2", 4272.00, 1331.56], ["TopMetal2", 4600.00, 1331.56], ["TopMetal2", 4928.00, 1331.56], ["TopMetal2", 5256.00, 1331.56], ["TopMetal2", 5584.00, 1331.56], ["TopMetal2", 5912.00, 1331.56], ["TopMetal2", 6240.00, 1331.56], ["TopMetal2", 6568.00, 1331.56], ["TopMetal2", 6896.00, 1331.56], ["TopMetal2", 7224.00, 1331.56], ["TopMetal2", 7552.00, 1331.56],
    ["TopMetal2", 8.00, 1391.56], ["TopMetal2", 336.00, 1391.56], ["TopMetal2", 664.00, 1391.56], ["TopMetal2", 992.00, 1391.56], ["TopMetal2", 1320.00, 1391.56], ["TopMetal2", 1648.00, 1391.56], ["TopMetal2", 1976.00, 1391.56], ["TopMetal2", 2304.00, 1391.56], ["TopMetal2", 2632.00, 1391.56], ["TopMetal2", 2960.00, 1391.56], ["TopMetal2", 3288.00, 1391.56], ["TopMetal2", 3616.00, 1391.56], ["TopMetal2", 3944.00, 1391.56], ["TopMetal2", 4272.00, 1391.56], ["TopMetal2", 4600.00, 1391.56], ["TopMetal2", 4928.00, 1391.56], ["TopMetal2", 5256.00, 1391.56], ["TopMetal2", 5584.00, 1391.56], ["TopMetal2", 5912.00, 1391.56], ["TopMetal2", 6240.00, 1391.56], ["TopMetal2", 6568.00, 1391.56], ["TopMetal2", 6896.00, 1391.56], ["TopMetal2", 7224.00, 1391.56], ["TopMetal2", 7552.00, 1391.56],
    ["TopMetal2", 8.00, 1451.56], ["TopMetal2", 336.00, 1451.56], ["TopMetal2", 664.00, 1451.56], ["TopMetal2", 992.00, 1451.56], ["TopMetal2", 1320.00, 1451.56], ["TopMetal2", 1648.00, 1451.56], ["TopMetal2", 1976.00, 1451.56], ["TopMetal2", 2304.00, 1451.56], ["TopMetal2", 2632.00, 1451.56], ["TopMetal2", 2960.00, 1451.56], ["TopMetal2", 3288.00, 1451.56], ["TopMetal2", 3616.00, 1451.56], ["TopMetal2", 3944.00, 1451.56], ["TopMetal2", 4272.00, 1451.56], ["TopMetal2", 4600.00, 1451.56], ["TopMetal2", 4928.00, 1451.56], ["TopMetal2", 5256.00, 1451.56], ["TopMetal2", 5584.00, 1451.56], ["TopMetal2", 5912.00, 1451.56], ["TopMetal2", 6240.00, 1451.56], ["TopMetal2", 6568.00, 1451.56], ["TopMetal2", 6896.00, 1451.56], ["TopMetal2", 7224.00, 1451.56], ["TopMetal2", 7552.00, 1451.56],
]


