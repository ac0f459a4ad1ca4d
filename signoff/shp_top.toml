include = "signoff/shp_top.limits.toml"
design = "designs/shp_top.json"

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
    ["TopMetal2", 121.52, 27.56], ["TopMetal2", 449.52, 27.56], ["TopMetal2", 777.52, 27.56], ["TopMetal2", 1105.52, 27.56], ["TopMetal2", 1433.52, 27.56], ["TopMetal2", 1761.52, 27.56], ["TopMetal2", 2089.52, 27.56], ["TopMetal2", 2417.52, 27.56], ["TopMetal2", 2745.52, 27.56], ["TopMetal2", 3073.52, 27.56], ["TopMetal2", 3401.52, 27.56], ["TopMetal2", 3729.52, 27.56], ["TopMetal2", 4057.52, 27.56], ["TopMetal2", 4385.52, 27.56], ["TopMetal2", 4713.52, 27.56], ["TopMetal2", 5041.52, 27.56], ["TopMetal2", 5369.52, 27.56], ["TopMetal2", 5697.52, 27.56], ["TopMetal2", 6025.52, 27.56], ["TopMetal2", 6353.52, 27.56], ["TopMetal2", 6681.52, 27.56], ["TopMetal2", 7009.52, 27.56], ["TopMetal2", 7337.52, 27.56], ["TopMetal2", 7665.52, 27.56],
    ["TopMetal2", 121.52, 87.56], ["TopMetal2", 449.52, 87.56], ["TopMetal2", 777.52, 87.56], ["TopMetal2", 1105.52, 87.56], ["TopMetal2", 1433.52, 87.56], ["TopMetal2", 1761.52, 87.56], ["TopMetal2", 2089.52, 87.56], ["TopMetal2", 2417.52, 87.56], ["TopMetal2", 2745.52, 87.56], ["TopMetal2", 3073.52, 87.56], ["TopMetal2", 3401.52, 87.56], ["TopMetal2", 3729.52, 87.56], ["TopMetal2", 4057.52, 87.56], ["TopMetal2", 4385.52, 87.56], ["TopMetal2", 4713.52, 87.56], ["TopMetal2", 5041.52, 87.56], ["TopMetal2", 5369.52, 87.56], ["TopMetal2", 5697.52, 87.56], ["TopMetal2", 6025.52, 87.56], ["TopMetal2", 6353.52, 87.56], ["TopMetal2", 6681.52, 87.56], ["TopMetal2", 7009.52, 87.56], ["TopMetal2", 7337.52, 87.56], ["TopMetal2", 7665.52, 87.56],
    ["TopMetal2", 121.52, 147.56], ["TopMetal2", 449.52, 147.56], ["TopMetal2", 777.52, 147.56], ["TopMetal2", 1105.52, 147.56], ["TopMetal2", 1433.52, 147.56], ["TopMetal2", 1761.52, 147.56], ["TopMetal2", 2089.52, 147.56], ["TopMetal2", 2417.52, 147.56], ["TopMetal2", 2745.52, 147.56], ["TopMetal2", 3073.52, 147.56], ["TopMetal2", 3401.52, 147.56], ["TopMetal2", 3729.52, 147.56], ["TopMetal2", 4057.52, 147.56], ["TopMetal2", 4385.52, 147.56], ["TopMetal2", 4713.52, 147.56], ["TopMetal2", 5041.52, 147.56], ["TopMetal2", 5369.52, 147.56], ["TopMetal2", 5697.52, 147.56], ["TopMetal2", 6025.52, 147.56], ["TopMetal2", 6353.52, 147.56], ["TopMetal2", 6681.52, 147.56], ["TopMetal2", 7009.52, 147.56], ["TopMetal2", 7337.52, 147.56], ["TopMetal2", 7665.52, 147.56],
    ["TopMetal2", 121.52, 207.56], ["TopMetal2", 449.52, 207.56], ["TopMetal2", 777.52, 207.56], ["TopMetal2", 1105.52, 207.56], ["TopMetal2", 1433.52, 207.56], ["TopMetal2", 1761.52, 207.56], ["TopMetal2", 2089.52, 207.56], ["TopMetal2", 2417.52, 207.56], ["TopMetal2", 2745.52, 207.56], ["TopMetal2", 3073.52, 207.56], ["TopMetal2", 3401.52, 207.56], ["TopMetal2", 3729.52, 207.56], ["TopMetal2", 4057.52, 207.56], ["TopMetal2", 4385.52, 207.56], ["TopMetal2", 4713.52, 207.56], ["TopMetal2", 5041.52, 207.56], ["TopMetal2", 5369.52, 207.56], ["TopMetal2", 5697.52, 207.56], ["TopMetal2", 6025.52, 207.56], ["TopMetal2", 6353.52, 207.56], ["TopMetal2", 6681.52, 207.56], ["TopMetal2", 7009.52, 207.56], ["TopMetal2", 7337.52, 207.56], ["TopMetal2", 7665.52, 207.56],
    ["TopMetal2", 121.52, 267.56], ["TopMetal2", 449.52, 267.56], ["TopMetal2", 777.52, 267.56], ["TopMetal2", 1105.52, 267.56], ["TopMetal2", 1433.52, 267.56], ["TopMetal2", 1761.52, 267.56], ["TopMetal2", 2089.52, 267.56], ["TopMetal2", 2417.52, 267.56], ["TopMetal2", 2745.52, 267.56], ["TopMetal2", 3073.52, 267.56], ["TopMetal2", 3401.52, 267.56], ["TopMetal2", 3729.52, 267.56], ["TopMetal2", 4057.52, 267.56], ["TopMetal2", 4385.52, 267.56], ["TopMetal2", 4713.52, 267.56], ["TopMetal2", 5041.52, 267.56], ["TopMetal2", 5369.52, 267.56], ["TopMetal2", 5697.52, 267.56], ["TopMetal2", 6025.52, 267.56], ["TopMetal2", 6353.52, 267.56], ["TopMetal2", 6681.52, 267.56], ["TopMetal2", 7009.52, 267.56], ["TopMetal2", 7337.52, 267.56], ["TopMetal2", 7665.52, 267.56],
    ["TopMetal2", 121.52, 327.56], ["TopMetal2", 449.52, 327.56], ["TopMetal2", 777.52, 327.56], ["TopMetal2", 1105.52, 327.56], ["TopMetal2", 1433.52, 327.56], ["TopMetal2", 1761.52, 327.56], ["TopMetal2", 2089.52, 327.56], ["TopMetal2", 2417.52, 327.56], ["TopMetal2", 2745.52, 327.56], ["TopMetal2", 3073.52, 327.56], ["TopMetal2", 3401.52, 327.56], ["TopMetal2", 3729.52, 327.56], ["TopMetal2", 4057.52, 327.56], ["TopMetal2", 4385.52, 327.56], ["TopMetal2", 4713.52, 327.56], ["TopMetal2", 5041.52, 327.56], ["TopMetal2", 5369.52, 327.56], ["TopMetal2", 5697.52, 327.56], ["TopMetal2", 6025.52, 327.56], ["TopMetal2", 6353.52, 327.56], ["TopMetal2", 6681.52, 327.56], ["TopMetal2", 7009.52, 327.56], ["TopMetal2", 7337.52, 327.56], ["TopMetal2", 7665.52, 327.56],
    ["TopMetal2", 121.52, 387.56], ["TopMetal2", 449.52, 387.56], ["TopMetal2", 777.52, 387.56], ["TopMetal2", 1105.52, 387.56], ["TopMetal2", 1433.52, 387.56], ["TopMetal2", 1761.52, 387.56], ["TopMetal2", 2089.52, 387.56], ["TopMetal2", 2417.52, 387.56], ["TopMetal2", 2745.52, 387.56], ["TopMetal2", 3073.52, 387.56], ["TopMetal2", 3401.52, 387.56], ["TopMetal2", 3729.52, 387.56], ["TopMetal2", 4057.52, 387.56], ["TopMetal2", 4385.52, 387.56], ["TopMetal2", 4713.52, 387.56], ["TopMetal2", 5041.52, 387.56], ["TopMetal2", 5369.52, 387.56], ["TopMetal2", 5697.52, 387.56], ["TopMetal2", 6025.52, 387.56], ["TopMetal2", 6353.52, 387.56], ["TopMetal2", 6681.52, 387.56], ["TopMetal2", 7009.52, 387.56], ["TopMetal2", 7337.52, 387.56], ["TopMetal2", 7665.52, 387.56],
    ["TopMetal2", 121.52, 447.56], ["TopMetal2", 449.52, 447.56], ["TopMetal2", 777.52, 447.56], ["TopMetal2", 1105.52, 447.56], ["TopMetal2", 1433.52, 447.56], ["TopMetal2", 1761.52, 447.56], ["TopMetal2", 2089.52, 447.56], ["TopMetal2", 2417.52, 447.56], ["TopMetal2", 2745.52, 447.56], ["TopMetal2", 3073.52, 447.56], ["TopMetal2", 3401.52, 447.56], ["TopMetal2", 3729.52, 447.56], ["TopMetal2", 4057.52, 447.56], ["TopMetal2", 4385.52, 447.56], ["TopMetal2", 4713.52, 447.56], ["TopMetal2", 5041.52, 447.56], ["TopMetal2", 5369.52, 447.56], ["TopMetal2", 5697.52, 447.56], ["TopMetal2", 6025.52, 447.56], ["TopMetal2", 6353.52, 447.56], ["TopMetal2", 6681.52, 447.56], ["TopMetal2", 7009.52, 447.56], ["TopMetal2", 7337.52, 447.56], ["TopMetal2", 7665.52, 447.56],
    ["TopMetal2", 121.52, 507.56], ["TopMetal2", 449.52, 507.56], ["TopMetal2", 777.52, 507.56], ["TopMetal2", 1105.52, 507.56], ["TopMetal2", 1433.52, 507.56], ["TopMetal2", 1761.52, 507.56], ["TopMetal2", 2089.52, 507.56], ["TopMetal2", 2417.52, 507.56], ["TopMetal2", 2745.52, 507.56], ["TopMetal2", 3073.52, 507.56], ["TopMetal2", 3401.52, 507.56], ["TopMetal2", 3729.52, 507.56], ["TopMetal2", 4057.52, 507.56], ["TopMetal2", 4385.52, 507.56], ["TopMetal2", 4713.52, 507.56], ["TopMetal2", 5041.52, 507.56], ["TopMetal2", 5369.52, 507.56], ["TopMetal2", 5697.52, 507.56], ["TopMetal2", 6025.52, 507.56], ["TopMetal2", 6353.52, 507.56], ["TopMetal2", 6681.52, 507.56], ["TopMetal2", 7009.52, 507.56], ["TopMetal2", 7337.52, 507.56], ["TopMetal2", 7665.52, 507.56],
    ["TopMetal2", 121.52, 567.56], ["TopMetal2", 449.52, 567.56], ["TopMetal2", 777.52, 567.56], ["TopMetal2", 1105.52, 567.56], ["TopMetal2", 1433.52, 567.56], ["TopMetal2", 1761.52, 567.56], ["TopMetal2", 2089.52, 567.56], ["TopMetal2", 2417.52, 567.56], ["TopMetal2", 2745.52, 567.56], ["TopMetal2", 3073.52, 567.56], ["TopMetal2", 3401.52, 567.56], ["TopMetal2", 3729.52, 567.56], ["TopMetal2", 4057.52, 567.56], ["TopMetal2", 4385.52, 567.56], ["TopMetal2", 4713.52, 567.56], ["TopMetal2", 5041.52, 567.56], ["TopMetal2", 5369.52, 567.56], ["TopMetal2", 5697.52, 567.56], ["TopMetal2", 6025.52, 567.56], ["TopMetal2", 6353.52, 567.56], ["TopMetal2", 6681.52, 567.56], ["TopMetal2", 7009.52, 567.56], ["TopMetal2", 7337.52, 567.56], ["TopMetal2", 7665.52, 567.56],
    ["TopMetal2", 121.52, 627.56], ["TopMetal2", 449.52, 627.56], ["TopMetal2", 777.52, 627.56], ["TopMetal2", 1105.52, 627.56], ["TopMetal2", 1433.52, 627.56], ["TopMetal2", 1761.52, 627.56], ["TopMetal2", 2089.52, 627.56], ["TopMetal2", 2417.52, 627.56], ["TopMetal2", 2745.52, 627.56], ["TopMetal2", 3073.52, 627.56], ["TopMetal2", 3401.52, 627.56], ["TopMetal2", 3729.52, 627.56], ["TopMetal2", 4057.52, 627.56], ["TopMetal2", 4385.52, 627.56], ["TopMetal2", 4713.52, 627.56], ["TopMetal2", 5041.52, 627.56], ["TopMetal2", 5369.52, 627.56], ["TopMetal2", 5697.52, 627.56], ["TopMetal2", 6025.52, 627.56], ["TopMetal2", 6353.52, 627.56], ["TopMetal2", 6681.52, 627.56], ["TopMetal2", 7009.52, 627.56], ["TopMetal2", 7337.52, 627.56], ["TopMetal2", 7665.52, 627.56],
    ["TopMetal2", 121.52, 687.56], ["TopMetal2", 449.52, 687.56], ["TopMetal2", 777.52, 687.56], ["TopMetal2", 1105.52, 687.56], ["TopMetal2", 1433.52, 687.56], ["TopMetal2", 1761.52, 687.56], ["TopMetal2", 2089.52, 687.56], ["TopMetal2", 2417.52, 687.56], ["TopMetal2", 2745.52, 687.56], ["TopMetal2", 3073.52, 687.56], ["TopMetal2", 3401.52, 687.56], ["TopMetal2", 3729.52, 687.56], ["TopMetal2", 4057.52, 687.56], ["TopMetal2", 4385.52, 687.56], ["TopMetal2", 4713.52, 687.56], ["TopMetal2", 5041.52, 687.56], ["TopMetal2", 5369.52, 687.56], ["TopMetal2", 5697.52, 687.56], ["TopMetal2", 6025.52, 687.56], ["TopMetal2", 6353.52, 687.56], ["TopMetal2", 6681.52, 687.56], ["TopMetal2", 7009.52, 687.56], ["TopMetal2", 7337.52, 687.56], ["TopMetal2", 7665.52, 687.56],
    ["TopMetal2", 121.52, 747.56], ["TopMetal2", 449.52, 747.56], ["TopMetal2", 777.52, 747.56], ["TopMetal2", 1105.52, 747.56], ["TopMetal2", 1433.52, 747.56], ["TopMetal2", 1761.52, 747.56], ["TopMetal2", 2089.52, 747.56], ["TopMetal2", 2417.52, 747.56], ["TopMetal2", 2745.52, 747.56], ["TopMetal2", 3073.52, 747.56], ["TopMetal2", 3401.52, 747.56], ["TopMetal2", 3729.52, 747.56], ["TopMetal2", 4057.52, 747.56], ["TopMetal2", 4385.52, 747.56], ["TopMetal2", 4713.52, 747.56], ["TopMetal2", 5041.52, 747.56], ["TopMetal2", 5369.52, 747.56], ["TopMetal2", 5697.52, 747.56], ["TopMetal2", 6025.52, 747.56], ["TopMetal2", 6353.52, 747.56], ["TopMetal2", 6681.52, 747.56], ["TopMetal2", 7009.52, 747.56], ["TopMetal2", 7337.52, 747.56], ["TopMetal2", 7665.52, 747.56],
    ["TopMetal2", 121.52, 807.56], ["TopMetal2", 449.52, 807.56], ["TopMetal2", 777.52, 807.56], ["TopMetal2", 1105.52, 807.56], ["TopMetal2", 1433.52, 807.56], ["TopMetal2", 1761.52, 807.56], ["TopMetal2", 2089.52, 807.56], ["TopMetal2", 2417.52, 807.56], ["TopMetal2", 2745.52, 807.56], ["TopMetal2", 3073.52, 807.56], ["TopMetal2", 3401.52, 807.56], ["TopMetal2", 3729.52, 807.56], ["TopMetal2", 4057.52, 807.56], ["TopMetal2", 4385.52, 807.56], ["TopMetal2", 4713.52, 807.56], ["TopMetal2", 5041.52, 807.56], ["TopMetal2", 5369.52, 807.56], ["TopMetal2", 5697.52, 807.56], ["TopMetal2", 6025.52, 807.56], ["TopMetal2", 6353.52, 807.56], ["TopMetal2", 6681.52, 807.56], ["TopMetal2", 7009.52, 807.56], ["TopMetal2", 7337.52, 807.56], ["TopMetal2", 7665.52, 807.56],
    ["TopMetal2", 121.52, 867.56], ["TopMetal2", 449.52, 867.56], ["TopMetal2", 777.52, 867.56], ["TopMetal2", 1105.52, 867.56], ["TopMetal2", 1433.52, 867.56], ["TopMetal2", 1761.52, 867.56], ["TopMetal2", 2089.52, 867.56], ["TopMetal2", 2417.52, 867.56], ["TopMetal2", 2745.52, 867.56], ["TopMetal2", 3073.52, 867.56], ["TopMetal2", 3401.52, 867.56], ["TopMetal2", 3729.52, 867.56], ["TopMetal2", 4057.52, 867.56], ["TopMetal2", 4385.52, 867.56], ["TopMetal2", 4713.52, 867.56], ["TopMetal2", 5041.52, 867.56], ["TopMetal2", 5369.52, 867.56], ["TopMetal2", 5697.52, 867.56], ["TopMetal2", 6025.52, 867.56], ["TopMetal2", 6353.52, 867.56], ["TopMetal2", 6681.52, 867.56], ["TopMetal2", 7009.52, 867.56], ["TopMetal2", 7337.52, 867.56], ["TopMetal2", 7665.52, 867.56],
    ["TopMetal2", 121.52, 927.56], ["TopMetal2", 449.52, 927.56], ["TopMetal2", 777.52, 927.56], ["TopMetal2", 1105.52, 927.56], ["TopMetal2", 1433.52, 927.56], ["TopMetal2", 1761.52, 927.56], ["TopMetal2", 2089.52, 927.56], ["TopMetal2", 2417.52, 927.56], ["TopMetal2", 2745.52, 927.56], ["TopMetal2", 3073.52, 927.56], ["TopMetal2", 3401.52, 927.56], ["TopMetal2", 3729.52, 927.56], ["TopMetal2", 4057.52, 927.56], ["TopMetal2", 4385.52, 927.56], ["TopMetal2", 4713.52, 927.56], ["TopMetal2", 5041.52, 927.56], ["TopMetal2", 5369.52, 927.56], ["TopMetal2", 5697.52, 927.56], ["TopMetal2", 6025.52, 927.56], ["TopMetal2", 6353.52, 927.56], ["TopMetal2", 6681.52, 927.56], ["TopMetal2", 7009.52, 927.56], ["TopMetal2", 7337.52, 927.56], ["TopMetal2", 7665.52, 927.56],
    ["TopMetal2", 121.52, 987.56], ["TopMetal2", 449.52, 987.56], ["TopMetal2", 777.52, 987.56], ["TopMetal2", 1105.52, 987.56], ["TopMetal2", 1433.52, 987.56], ["TopMetal2", 1761.52, 987.56], ["TopMetal2", 2089.52, 987.56], ["TopMetal2", 2417.52, 987.56], ["TopMetal2", 2745.52, 987.56], ["TopMetal2", 3073.52, 987.56], ["TopMetal2", 3401.52, 987.56], ["TopMetal2", 3729.52, 987.56], ["TopMetal2", 4057.52, 987.56], ["TopMetal2", 4385.52, 987.56], ["TopMetal2", 4713.52, 987.56], ["TopMetal2", 5041.52, 987.56], ["TopMetal2", 5369.52, 987.56], ["TopMetal2", 5697.52, 987.56], ["TopMetal2", 6025.52, 987.56], ["TopMetal2", 6353.52, 987.56], ["TopMetal2", 6681.52, 987.56], ["TopMetal2", 7009.52, 987.56], ["TopMetal2", 7337.52, 987.56], ["TopMetal2", 7665.52, 987.56],
    ["TopMetal2", 121.52, 1047.56], ["TopMetal2", 449.52, 1047.56], ["TopMetal2", 777.52, 1047.56], ["TopMetal2", 1105.52, 1047.56], ["TopMetal2", 1433.52, 1047.56], ["TopMetal2", 1761.52, 1047.56], ["TopMetal2", 2089.52, 1047.56], ["TopMetal2", 2417.52, 1047.56], ["TopMetal2", 2745.52, 1047.56], ["TopMetal2", 3073.52, 1047.56], ["TopMetal2", 3401.52, 1047.56], ["TopMetal2", 3729.52, 1047.56], ["TopMetal2", 4057.52, 1047.56], ["TopMetal2", 4385.52, 1047.56], ["TopMetal2", 4713.52, 1047.56], ["TopMetal2", 5041.52, 1047.56], ["TopMetal2", 5369.52, 1047.56], ["TopMetal2", 5697.52, 1047.56], ["TopMetal2", 6025.52, 1047.56], ["TopMetal2", 6353.52, 1047.56], ["TopMetal2", 6681.52, 1047.56], ["TopMetal2", 7009.52, 1047.56], ["TopMetal2", 7337.52, 1047.56], ["TopMetal2", 7665.52, 1047.56],
    ["TopMetal2", 121.52, 1107.56], ["TopMetal2", 449.52, 1107.56], ["TopMetal2", 777.52, 1107.56], ["TopMetal2", 1105.52, 1107.56], ["TopMetal2", 1433.52, 1107.56], ["TopMetal2", 1761.52, 1107.56], ["TopMetal2", 2089.52, 1107.56], ["TopMetal2", 2417.52, 1107.56], ["TopMetal2", 2745.52, 1107.56], ["TopMetal2", 3073.52, 1107.56], ["TopMetal2", 3401.52, 1107.56], ["TopMetal2", 3729.52, 1107.56], ["TopMetal2", 4057.52, 1107.56], ["TopMetal2", 4385.52, 1107.56], ["TopMetal2", 4713.52, 1107.56], ["TopMetal2", 5041.52, 1107.56], ["TopMetal2", 5369.52, 1107.56], ["TopMetal2", 5697.52, 1107.56], ["TopMetal2", 6025.52, 1107.56], ["TopMetal2", 6353.52, 1107.56], ["TopMetal2", 6681.52, 1107.56], ["TopMetal2", 7009.52, 1107.56], ["TopMetal2", 7337.52, 1107.56], ["TopMetal2", 7665.52, 1107.56],
    ["TopMetal2", 121.52, 1167.56], ["TopMetal2", 449.52, 1167.56], ["TopMetal2", 777.52, 1167.56], ["TopMetal2", 1105.52, 1167.56], ["TopMetal2", 1433.52, 1167.56], ["TopMetal2", 1761.52, 1167.56], ["TopMetal2", 2089.52, 1167.56], ["TopMetal2", 2417.52, 1167.56], ["TopMetal2", 2745.52, 1167.56], ["TopMetal2", 3073.52, 1167.56], ["TopMetal2", 3401.52, 1167.56], ["TopMetal2", 3729.52, 1167.56], ["TopMetal2", 4057.52, 1167.56], ["TopMetal2", 4385.52, 1167.56], ["TopMetal2", 4713.52, 1167.56], ["TopMetal2", 5041.52, 1167.56], ["TopMetal2", 5369.52, 1167.56], ["TopMetal2", 5697.52, 1167.56], ["TopMetal2", 6025.52, 1167.56], ["TopMetal2", 6353.52, 1167.56], ["TopMetal2", 6681.52, 1167.56], ["TopMetal2", 7009.52, 1167.56], ["TopMetal2", 7337.52, 1167.56], ["TopMetal2", 7665.52, 1167.56],
    ["TopMetal2", 121.52, 1227.56], ["TopMetal2", 449.52, 1227.56], ["TopMetal2", 777.52, 1227.56], ["TopMetal2", 1105.52, 1227.56], ["TopMetal2", 1433.52, 1227.56], ["TopMetal2", 1761.52, 1227.56], ["TopMetal2", 2089.52, 1227.56], ["TopMetal2", 2417.52, 1227.56], ["TopMetal2", 2745.52, 1227.56], ["TopMetal2", 3073.52, 1227.56], ["TopMetal2", 3401.52, 1227.56], ["TopMetal2", 3729.52, 1227.56], ["TopMetal2", 4057.52, 1227.56], ["TopMetal2", 4385.52, 1227.56], ["TopMetal2", 4713.52, 1227.56], ["TopMetal2", 5041.52, 1227.56], ["TopMetal2", 5369.52, 1227.56], ["TopMetal2", 5697.52, 1227.56], ["TopMetal2", 6025.52, 1227.56], ["TopMetal2", 6353.52, 1227.56], ["TopMetal2", 6681.52, 1227.56], ["TopMetal2", 7009.52, 1227.56], ["TopMetal2", 7337.52, 1227.56], ["TopMetal2", 7665.52, 1227.56],
    ["TopMetal2", 121.52, 1287.56], ["TopMetal2", 449.52, 1287.56], ["TopMetal2", 777.52, 1287.56], ["TopMetal2", 1105.52, 1287.56], ["TopMetal2", 1433.52, 1287.56], ["TopMetal2", 1761.52, 1287.56], ["TopMetal2", 2089.52, 1287.56], ["TopMetal2", 2417.52, 1287.56], ["TopMetal2", 2745.52, 1287.56], ["TopMetal2", 3073.52, 1287.56], ["TopMetal2", 3401.52, 1287.56], ["TopMetal2", 3729.52, 1287.56], ["TopMetal2", 4057.52, 1287.56], ["TopMetal2", 4385.52, 1287.56], ["TopMetal2", 4713.52, 1287.56], ["TopMetal2", 5041.52, 1287.56], ["TopMetal2", 5369.52, 1287.56], ["TopMetal2", 5697.52, 1287.56], ["TopMetal2", 6025.52, 1287.56], ["TopMetal2", 6353.52, 1287.56], ["TopMetal2", 6681.52, 1287.56], ["TopMetal2", 7009.52, 1287.56], ["TopMetal2", 7337.52, 1287.56], ["TopMetal2", 7665.52, 1287.56],
    ["TopMetal2", 121.52, 1347.56], ["TopMetal2", 449.52, 1347.56], ["TopMetal2", 777.52, 1347.56], ["TopMetal2", 1105.52, 1347.56], ["TopMetal2", 1433.52, 1347.56], ["TopMetal2", 1761.52, 1347.56], ["TopMetal2", 2089.52, 1347.56], ["TopMetal2", 2417.52, 1347.56], ["TopMetal2", 2745.52, 1347.56], ["TopMetal2", 3073.52, 1347.56], ["TopMetal2", 3401.52, 1347.56], ["TopMetal2", 3729.52, 1347.56], ["TopMetal2", 4057.52, 1347.56], ["TopMetal2", 4385.52, 1347.56], ["TopMetal2", 4713.52, 1347.56], ["TopMetal2", 5041.52, 1347.56], ["TopMetal2", 5369.52, 1347.56], ["TopMetal2", 5697.52, 1347.56], ["TopMetal2", 6025.52, 1347.56], ["TopMetal2", 6353.52, 1347.56], ["TopMetal2", 6681.52, 1347.56], ["TopMetal2", 7009.52, 1347.56], ["TopMetal2", 7337.52, 1347.56], ["TopMetal2", 7665.52, 1347.56],
    ["TopMetal2", 121.52, 1407.56], ["TopMetal2", 449.52, 1407.56], ["TopMetal2", 777.52, 1407.56], ["TopMetal2", 1105.52, 1407.56], ["TopMetal2", 1433.52, 1407.56], ["TopMetal2", 1761.52, 1407.56], ["TopMetal2", 2089.52, 1407.56], ["TopMetal2", 2417.52, 1407.56], ["TopMetal2", 2745.52, 1407.56], ["TopMetal2", 3073.52, 1407.56], ["TopMetal2", 3401.52, 1407.56], ["TopMetal2", 3729.52, 1407.56], ["TopMetal2", 4057.52, 1407.56], ["TopMetal2", 4385.52, 1407.56], ["TopMetal2", 4713.52, 1407.56], ["TopMetal2", 5041.52, 1407.56], ["TopMetal2", 5369.52, 1407.56], ["TopMetal2", 5697.52, 1407.56], ["TopMetal2", 6025.52, 1407.56], ["TopMetal2", 6353.52, 1407.56], ["TopMetal2", 6681.52, 1407.56], ["TopMetal2", 7009.52, 1407.56], ["TopMetal2", 7337.52, 1407.56], ["TopMetal2", 7665.52, 1407.56],
    ["TopMetal2", 121.52, 1467.56], ["TopMetal2", 449.52, 1467.56], ["TopMetal2", 777.52, 1467.56], ["TopMetal2", 1105.52, 1467.56], ["TopMetal2", 1433.52, 1467.56], ["TopMetal2", 1761.52, 1467.56], ["TopMetal2", 2089.52, 1467.56], ["TopMetal2", 2417.52, 1467.56], ["TopMetal2", 2745.52, 1467.56], ["TopMetal2", 3073.52, 1467.56], ["TopMetal2", 3401.52, 1467.56], ["TopMetal2", 3729.52, 1467.56], ["TopMetal2", 4057.52, 1467.56], ["TopMetal2", 4385.52, 1467.56], ["TopMetal2", 4713.52, 1467.56], ["TopMetal2", 5041.52, 1467.56], ["TopMetal2", 5369.52, 1467.56], ["TopMetal2", 5697.52, 1467.56], ["TopMetal2", 6025.52, 1467.56], ["TopMetal2", 6353.52, 1467.56], ["TopMetal2", 6681.52, 1467.56], ["TopMetal2", 7009.52, 1467.56], ["TopMetal2", 7337.52, 1467.56], ["TopMetal2", 7665.52, 1467.56],
    ["TopMetal2", 121.52, 1527.56], ["TopMetal2", 449.52, 1527.56], ["TopMetal2", 777.52, 1527.56], ["TopMetal2", 1105.52, 1527.56], ["TopMetal2", 1433.52, 1527.56], ["TopMetal2", 1761.52, 1527.56], ["TopMetal2", 2089.52, 1527.56], ["TopMetal2", 2417.52, 1527.56], ["TopMetal2", 2745.52, 1527.56], ["TopMetal2", 3073.52, 1527.56], ["TopMetal2", 3401.52, 1527.56], ["TopMetal2", 3729.52, 1527.56], ["TopMetal2", 4057.52, 1527.56], ["TopMetal2", 4385.52, 1527.56], ["TopMetal2", 4713.52, 1527.56], ["TopMetal2", 5041.52, 1527.56], ["TopMetal2", 5369.52, 1527.56], ["TopMetal2", 5697.52, 1527.56], ["TopMetal2", 6025.52, 1527.56], ["TopMetal2", 6353.52, 1527.56], ["TopMetal2", 6681.52, 1527.56], ["TopMetal2", 7009.52, 1527.56], ["TopMetal2", 7337.52, 1527.56], ["TopMetal2", 7665.52, 1527.56],
]
sources.VSS = [
    ["TopMetal2", 121.52, 11.56], ["TopMetal2", 449.52, 11.56], ["TopMetal2", 777.52, 11.56], ["TopMetal2", 1105.52, 11.56], ["TopMetal2", 1433.52, 11.56], ["TopMetal2", 1761.52, 11.56], ["TopMetal2", 2089.52, 11.56], ["TopMetal2", 2417.52, 11.56], ["TopMetal2", 2745.52, 11.56], ["TopMetal2", 3073.52, 11.56], ["TopMetal2", 3401.52, 11.56], ["TopMetal2", 3729.52, 11.56], ["TopMetal2", 4057.52, 11.56], ["TopMetal2", 4385.52, 11.56], ["TopMetal2", 4713.52, 11.56], ["TopMetal2", 5041.52, 11.56], ["TopMetal2", 5369.52, 11.56], ["TopMetal2", 5697.52, 11.56], ["TopMetal2", 6025.52, 11.56], ["TopMetal2", 6353.52, 11.56], ["TopMetal2", 6681.52, 11.56], ["TopMetal2", 7009.52, 11.56], ["TopMetal2", 7337.52, 11.56], ["TopMetal2", 7665.52, 11.56],
    ["TopMetal2", 121.52, 71.56], ["TopMetal2", 449.52, 71.56], ["TopMetal2", 777.52, 71.56], ["TopMetal2", 1105.52, 71.56], ["TopMetal2", 1433.52, 71.56], ["TopMetal2", 1761.52, 71.56], ["TopMetal2", 2089.52, 71.56], ["TopMetal2", 2417.52, 71.56], ["TopMetal2", 2745.52, 71.56], ["TopMetal2", 3073.52, 71.56], ["TopMetal2", 3401.52, 71.56], ["TopMetal2", 3729.52, 71.56], ["TopMetal2", 4057.52, 71.56], ["TopMetal2", 4385.52, 71.56], ["TopMetal2", 4713.52, 71.56], ["TopMetal2", 5041.52, 71.56], ["TopMetal2", 5369.52, 71.56], ["TopMetal2", 5697.52, 71.56], ["TopMetal2", 6025.52, 71.56], ["TopMetal2", 6353.52, 71.56], ["TopMetal2", 6681.52, 71.56], ["TopMetal2", 7009.52, 71.56], ["TopMetal2", 7337.52, 71.56], ["TopMetal2", 7665.52, 71.56],
    ["TopMetal2", 121.52, 131.56], ["TopMetal2", 449.52, 131.56], ["TopMetal2", 777.52, 131.56], ["TopMetal2", 1105.52, 131.56], ["TopMetal2", 1433.52, 131.56], ["TopMetal2", 1761.52, 131.56], ["TopMetal2", 2089.52, 131.56], ["TopMetal2", 2417.52, 131.56], ["TopMetal2", 2745.52, 131.56], ["TopMetal2", 3073.52, 131.56], ["TopMetal2", 3401.52, 131.56], ["TopMetal2", 3729.52, 131.56], ["TopMetal2", 4057.52, 131.56], ["TopMetal2", 4385.52, 131.56], ["TopMetal2", 4713.52, 131.56], ["TopMetal2", 5041.52, 131.56], ["TopMetal2", 5369.52, 131.56], ["TopMetal2", 5697.52, 131.56], ["TopMetal2", 6025.52, 131.56], ["TopMetal2", 6353.52, 131.56], ["TopMetal2", 6681.52, 131.56], ["TopMetal2", 7009.52, 131.56], ["TopMetal2", 7337.52, 131.56], ["TopMetal2", 7665.52, 131.56],
    ["TopMetal2", 121.52, 191.56], ["TopMetal2", 449.52, 191.56], ["TopMetal2", 777.52, 191.56], ["TopMetal2", 1105.52, 191.56], ["TopMetal2", 1433.52, 191.56], ["TopMetal2", 1761.52, 191.56], ["TopMetal2", 2089.52, 191.56], ["TopMetal2", 2417.52, 191.56], ["TopMetal2", 2745.52, 191.56], ["TopMetal2", 3073.52, 191.56], ["TopMetal2", 3401.52, 191.56], ["TopMetal2", 3729.52, 191.56], ["TopMetal2", 4057.52, 191.56], ["TopMetal2", 4385.52, 191.56], ["TopMetal2", 4713.52, 191.56], ["TopMetal2", 5041.52, 191.56], ["TopMetal2", 5369.52, 191.56], ["TopMetal2", 5697.52, 191.56], ["TopMetal2", 6025.52, 191.56], ["TopMetal2", 6353.52, 191.56], ["TopMetal2", 6681.52, 191.56], ["TopMetal2", 7009.52, 191.56], ["TopMetal2", 7337.52, 191.56], ["TopMetal2", 7665.52, 191.56],
    ["TopMetal2", 121.52, 251.56], ["TopMetal2", 449.52, 251.56], ["TopMetal2", 777.52, 251.56], ["TopMetal2", 1105.52, 251.56], ["TopMetal2", 1433.52, 251.56], ["TopMetal2", 1761.52, 251.56], ["TopMetal2", 2089.52, 251.56], ["TopMetal2", 2417.52, 251.56], ["TopMetal2", 2745.52, 251.56], ["TopMetal2", 3073.52, 251.56], ["TopMetal2", 3401.52, 251.56], ["TopMetal2", 3729.52, 251.56], ["TopMetal2", 4057.52, 251.56], ["TopMetal2", 4385.52, 251.56], ["TopMetal2", 4713.52, 251.56], ["TopMetal2", 5041.52, 251.56], ["TopMetal2", 5369.52, 251.56], ["TopMetal2", 5697.52, 251.56], ["TopMetal2", 6025.52, 251.56], ["TopMetal2", 6353.52, 251.56], ["TopMetal2", 6681.52, 251.56], ["TopMetal2", 7009.52, 251.56], ["TopMetal2", 7337.52, 251.56], ["TopMetal2", 7665.52, 251.56],
    ["TopMetal2", 121.52, 311.56], ["TopMetal2", 449.52, 311.56], ["TopMetal2", 777.52, 311.56], ["TopMetal2", 1105.52, 311.56], ["TopMetal2", 1433.52, 311.56], ["TopMetal2", 1761.52, 311.56], ["TopMetal2", 2089.52, 311.56], ["TopMetal2", 2417.52, 311.56], ["TopMetal2", 2745.52, 311.56], ["TopMetal2", 3073.52, 311.56], ["TopMetal2", 3401.52, 311.56], ["TopMetal2", 3729.52, 311.56], ["TopMetal2", 4057.52, 311.56], ["TopMetal2", 4385.52, 311.56], ["TopMetal2", 4713.52, 311.56], ["TopMetal2", 5041.52, 311.56], ["TopMetal2", 5369.52, 311.56], ["TopMetal2", 5697.52, 311.56], ["TopMetal2", 6025.52, 311.56], ["TopMetal2", 6353.52, 311.56], ["TopMetal2", 6681.52, 311.56], ["TopMetal2", 7009.52, 311.56], ["TopMetal2", 7337.52, 311.56], ["TopMetal2", 7665.52, 311.56],
    ["TopMetal2", 121.52, 371.56], ["TopMetal2", 449.52, 371.56], ["TopMetal2", 777.52, 371.56], ["TopMetal2", 1105.52, 371.56], ["TopMetal2", 1433.52, 371.56], ["TopMetal2", 1761.52, 371.56], ["TopMetal2", 2089.52, 371.56], ["TopMetal2", 2417.52, 371.56], ["TopMetal2", 2745.52, 371.56], ["TopMetal2", 3073.52, 371.56], ["TopMetal2", 3401.52, 371.56], ["TopMetal2", 3729.52, 371.56], ["TopMetal2", 4057.52, 371.56], ["TopMetal2", 4385.52, 371.56], ["TopMetal2", 4713.52, 371.56], ["TopMetal2", 5041.52, 371.56], ["TopMetal2", 5369.52, 371.56], ["TopMetal2", 5697.52, 371.56], ["TopMetal2", 6025.52, 371.56], ["TopMetal2", 6353.52, 371.56], ["TopMetal2", 6681.52, 371.56], ["TopMetal2", 7009.52, 371.56], ["TopMetal2", 7337.52, 371.56], ["TopMetal2", 7665.52, 371.56],
    ["TopMetal2", 121.52, 431.56], ["TopMetal2", 449.52, 431.56], ["TopMetal2", 777.52, 431.56], ["TopMetal2", 1105.52, 431.56], ["TopMetal2", 1433.52, 431.56], ["TopMetal2", 1761.52, 431.56], ["TopMetal2", 2089.52, 431.56], ["TopMetal2", 2417.52, 431.56], ["TopMetal2", 2745.52, 431.56], ["TopMetal2", 3073.52, 431.56], ["TopMetal2", 3401.52, 431.56], ["TopMetal2", 3729.52, 431.56], ["TopMetal2", 4057.52, 431.56], ["TopMetal2", 4385.52, 431.56], ["TopMetal2", 4713.52, 431.56], ["TopMetal2", 5041.52, 431.56], ["TopMetal2", 5369.52, 431.56], ["TopMetal2", 5697.52, 431.56], ["TopMetal2", 6025.52, 431.56], ["TopMetal2", 6353.52, 431.56], ["TopMetal2", 6681.52, 431.56], ["TopMetal2", 7009.52, 431.56], ["TopMetal2", 7337.52, 431.56], ["TopMetal2", 7665.52, 431.56],
    ["TopMetal2", 121.52, 491.56], ["TopMetal2", 449.52, 491.56], ["TopMetal2", 777.52, 491.56], ["TopMetal2", 1105.52, 491.56], ["TopMetal2", 1433.52, 491.56], ["TopMetal2", 1761.52, 491.56], ["TopMetal2", 2089.52, 491.56], ["TopMetal2", 2417.52, 491.56], ["TopMetal2", 2745.52, 491.56], ["TopMetal2", 3073.52, 491.56], ["TopMetal2", 3401.52, 491.56], ["TopMetal2", 3729.52, 491.56], ["TopMetal2", 4057.52, 491.56], ["TopMetal2", 4385.52, 491.56], ["TopMetal2", 4713.52, 491.56], ["TopMetal2", 5041.52, 491.56], ["TopMetal2", 5369.52, 491.56], ["TopMetal2", 5697.52, 491.56], ["TopMetal2", 6025.52, 491.56], ["TopMetal2", 6353.52, 491.56], ["TopMetal2", 6681.52, 491.56], ["TopMetal2", 7009.52, 491.56], ["TopMetal2", 7337.52, 491.56], ["TopMetal2", 7665.52, 491.56],
    ["TopMetal2", 121.52, 551.56], ["TopMetal2", 449.52, 551.56], ["TopMetal2", 777.52, 551.56], ["TopMetal2", 1105.52, 551.56], ["TopMetal2", 1433.52, 551.56], ["TopMetal2", 1761.52, 551.56], ["TopMetal2", 2089.52, 551.56], ["TopMetal2", 2417.52, 551.56], ["TopMetal2", 2745.52, 551.56], ["TopMetal2", 3073.52, 551.56], ["TopMetal2", 3401.52, 551.56], ["TopMetal2", 3729.52, 551.56], ["TopMetal2", 4057.52, 551.56], ["TopMetal2", 4385.52, 551.56], ["TopMetal2", 4713.52, 551.56], ["TopMetal2", 5041.52, 551.56], ["TopMetal2", 5369.52, 551.56], ["TopMetal2", 5697.52, 551.56], ["TopMetal2", 6025.52, 551.56], ["TopMetal2", 6353.52, 551.56], ["TopMetal2", 6681.52, 551.56], ["TopMetal2", 7009.52, 551.56], ["TopMetal2", 7337.52, 551.56], ["TopMetal2", 7665.52, 551.56],
    ["TopMetal2", 121.52, 611.56], ["TopMetal2", 449.52, 611.56], ["TopMetal2", 777.52, 611.56], ["TopMetal2", 1105.52, 611.56], ["TopMetal2", 1433.52, 611.56], ["TopMetal2", 1761.52, 611.56], ["TopMetal2", 2089.52, 611.56], ["TopMetal2", 2417.52, 611.56], ["TopMetal2", 2745.52, 611.56], ["TopMetal2", 3073.52, 611.56], ["TopMetal2", 3401.52, 611.56], ["TopMetal2", 3729.52, 611.56], ["TopMetal2", 4057.52, 611.56], ["TopMetal2", 4385.52, 611.56], ["TopMetal2", 4713.52, 611.56], ["TopMetal2", 5041.52, 611.56], ["TopMetal2", 5369.52, 611.56], ["TopMetal2", 5697.52, 611.56], ["TopMetal2", 6025.52, 611.56], ["TopMetal2", 6353.52, 611.56], ["TopMetal2", 6681.52, 611.56], ["TopMetal2", 7009.52, 611.56], ["TopMetal2", 7337.52, 611.56], ["TopMetal2", 7665.52, 611.56],
    ["TopMetal2", 121.52, 671.56], ["TopMetal2", 449.52, 671.56], ["TopMetal2", 777.52, 671.56], ["TopMetal2", 1105.52, 671.56], ["TopMetal2", 1433.52, 671.56], ["TopMetal2", 1761.52, 671.56], ["TopMetal2", 2089.52, 671.56], ["TopMetal2", 2417.52, 671.56], ["TopMetal2", 2745.52, 671.56], ["TopMetal2", 3073.52, 671.56], ["TopMetal2", 3401.52, 671.56], ["TopMetal2", 3729.52, 671.56], ["TopMetal2", 4057.52, 671.56], ["TopMetal2", 4385.52, 671.56], ["TopMetal2", 4713.52, 671.56], ["TopMetal2", 5041.52, 671.56], ["TopMetal2", 5369.52, 671.56], ["TopMetal2", 5697.52, 671.56], ["TopMetal2", 6025.52, 671.56], ["TopMetal2", 6353.52, 671.56], ["TopMetal2", 6681.52, 671.56], ["TopMetal2", 7009.52, 671.56], ["TopMetal2", 7337.52, 671.56], ["TopMetal2", 7665.52, 671.56],
    ["TopMetal2", 121.52, 731.56], ["TopMetal2", 449.52, 731.56], ["TopMetal2", 777.52, 731.56], ["TopMetal2", 1105.52, 731.56], ["TopMetal2", 1433.52, 731.56], ["TopMetal2", 1761.52, 731.56], ["TopMetal2", 2089.52, 731.56], ["TopMetal2", 2417.52, 731.56], ["TopMetal2", 2745.52, 731.56], ["TopMetal2", 3073.52, 731.56], ["TopMetal2", 3401.52, 731.56], ["TopMetal2", 3729.52, 731.56], ["TopMetal2", 4057.52, 731.56], ["TopMetal2", 4385.52, 731.56], ["TopMetal2", 4713.52, 731.56], ["TopMetal2", 5041.52, 731.56], ["TopMetal2", 5369.52, 731.56], ["TopMetal2", 5697.52, 731.56], ["TopMetal2", 6025.52, 731.56], ["TopMetal2", 6353.52, 731.56], ["TopMetal2", 6681.52, 731.56], ["TopMetal2", 7009.52, 731.56], ["TopMetal2", 7337.52, 731.56], ["TopMetal2", 7665.52, 731.56],
    ["TopMetal2", 121.52, 791.56], ["TopMetal2", 449.52, 791.56], ["TopMetal2", 777.52, 791.56], ["TopMetal2", 1105.52, 791.56], ["TopMetal2", 1433.52, 791.56], ["TopMetal2", 1761.52, 791.56], ["TopMetal2", 2089.52, 791.56], ["TopMetal2", 2417.52, 791.56], ["TopMetal2", 2745.52, 791.56], ["TopMetal2", 3073.52, 791.56], ["TopMetal2", 3401.52, 791.56], ["TopMetal2", 3729.52, 791.56], ["TopMetal2", 4057.52, 791.56], ["TopMetal2", 4385.52, 791.56], ["TopMetal2", 4713.52, 791.56], ["TopMetal2", 5041.52, 791.56], ["TopMetal2", 5369.52, 791.56], ["TopMetal2", 5697.52, 791.56], ["TopMetal2", 6025.52, 791.56], ["TopMetal2", 6353.52, 791.56], ["TopMetal2", 6681.52, 791.56], ["TopMetal2", 7009.52, 791.56], ["TopMetal2", 7337.52, 791.56], ["TopMetal2", 7665.52, 791.56],
    ["TopMetal2", 121.52, 851.56], ["TopMetal2", 449.52, 851.56], ["TopMetal2", 777.52, 851.56], ["TopMetal2", 1105.52, 851.56], ["TopMetal2", 1433.52, 851.56], ["TopMetal2", 1761.52, 851.56], ["TopMetal2", 2089.52, 851.56], ["TopMetal2", 2417.52, 851.56], ["TopMetal2", 2745.52, 851.56], ["TopMetal2", 3073.52, 851.56], ["TopMetal2", 3401.52, 851.56], ["TopMetal2", 3729.52, 851.56], ["TopMetal2", 4057.52, 851.56], ["TopMetal2", 4385.52, 851.56], ["TopMetal2", 4713.52, 851.56], ["TopMetal2", 5041.52, 851.56], ["TopMetal2", 5369.52, 851.56], ["TopMetal2", 5697.52, 851.56], ["TopMetal2", 6025.52, 851.56], ["TopMetal2", 6353.52, 851.56], ["TopMetal2", 6681.52, 851.56], ["TopMetal2", 7009.52, 851.56], ["TopMetal2", 7337.52, 851.56], ["TopMetal2", 7665.52, 851.56],
    ["TopMetal2", 121.52, 911.56], ["TopMetal2", 449.52, 911.56], ["TopMetal2", 777.52, 911.56], ["TopMetal2", 1105.52, 911.56], ["TopMetal2", 1433.52, 911.56], ["TopMetal2", 1761.52, 911.56], ["TopMetal2", 2089.52, 911.56], ["TopMetal2", 2417.52, 911.56], ["TopMetal2", 2745.52, 911.56], ["TopMetal2", 3073.52, 911.56], ["TopMetal2", 3401.52, 911.56], ["TopMetal2", 3729.52, 911.56], ["TopMetal2", 4057.52, 911.56], ["TopMetal2", 4385.52, 911.56], ["TopMetal2", 4713.52, 911.56], ["TopMetal2", 5041.52, 911.56], ["TopMetal2", 5369.52, 911.56], ["TopMetal2", 5697.52, 911.56], ["TopMetal2", 6025.52, 911.56], ["TopMetal2", 6353.52, 911.56], ["TopMetal2", 6681.52, 911.56], ["TopMetal2", 7009.52, 911.56], ["TopMetal2", 7337.52, 911.56], ["TopMetal2", 7665.52, 911.56],
    ["TopMetal2", 121.52, 971.56], ["TopMetal2", 449.52, 971.56], ["TopMetal2", 777.52, 971.56], ["TopMetal2", 1105.52, 971.56], ["TopMetal2", 1433.52, 971.56], ["TopMetal2", 1761.52, 971.56], ["TopMetal2", 2089.52, 971.56], ["TopMetal2", 2417.52, 971.56], ["TopMetal2", 2745.52, 971.56], ["TopMetal2", 3073.52, 971.56], ["TopMetal2", 3401.52, 971.56], ["TopMetal2", 3729.52, 971.56], ["TopMetal2", 4057.52, 971.56], ["TopMetal2", 4385.52, 971.56], ["TopMetal2", 4713.52, 971.56], ["TopMetal2", 5041.52, 971.56], ["TopMetal2", 5369.52, 971.56], ["TopMetal2", 5697.52, 971.56], ["TopMetal2", 6025.52, 971.56], ["TopMetal2", 6353.52, 971.56], ["TopMetal2", 6681.52, 971.56], ["TopMetal2", 7009.52, 971.56], ["TopMetal2", 7337.52, 971.56], ["TopMetal2", 7665.52, 971.56],
    ["TopMetal2", 121.52, 1031.56], ["TopMetal2", 449.52, 1031.56], ["TopMetal2", 777.52, 1031.56], ["TopMetal2", 1105.52, 1031.56], ["TopMetal2", 1433.52, 1031.56], ["TopMetal2", 1761.52, 1031.56], ["TopMetal2", 2089.52, 1031.56], ["TopMetal2", 2417.52, 1031.56], ["TopMetal2", 2745.52, 1031.56], ["TopMetal2", 3073.52, 1031.56], ["TopMetal2", 3401.52, 1031.56], ["TopMetal2", 3729.52, 1031.56], ["TopMetal2", 4057.52, 1031.56], ["TopMetal2", 4385.52, 1031.56], ["TopMetal2", 4713.52, 1031.56], ["TopMetal2", 5041.52, 1031.56], ["TopMetal2", 5369.52, 1031.56], ["TopMetal2", 5697.52, 1031.56], ["TopMetal2", 6025.52, 1031.56], ["TopMetal2", 6353.52, 1031.56], ["TopMetal2", 6681.52, 1031.56], ["TopMetal2", 7009.52, 1031.56], ["TopMetal2", 7337.52, 1031.56], ["TopMetal2", 7665.52, 1031.56],
    ["TopMetal2", 121.52, 1091.56], ["TopMetal2", 449.52, 1091.56], ["TopMetal2", 777.52, 1091.56], ["TopMetal2", 1105.52, 1091.56], ["TopMetal2", 1433.52, 1091.56], ["TopMetal2", 1761.52, 1091.56], ["TopMetal2", 2089.52, 1091.56], ["TopMetal2", 2417.52, 1091.56], ["TopMetal2", 2745.52, 1091.56], ["TopMetal2", 3073.52, 1091.56], ["TopMetal2", 3401.52, 1091.56], ["TopMetal2", 3729.52, 1091.56], ["TopMetal2", 4057.52, 1091.56], ["TopMetal2", 4385.52, 1091.56], ["TopMetal2", 4713.52, 1091.56], ["TopMetal2", 5041.52, 1091.56], ["TopMetal2", 5369.52, 1091.56], ["TopMetal2", 5697.52, 1091.56], ["TopMetal2", 6025.52, 1091.56], ["TopMetal2", 6353.52, 1091.56], ["TopMetal2", 6681.52, 1091.56], ["TopMetal2", 7009.52, 1091.56], ["TopMetal2", 7337.52, 1091.56], ["TopMetal2", 7665.52, 1091.56],
    ["TopMetal2", 121.52, 1151.56], ["TopMetal2", 449.52, 1151.56], ["TopMetal2", 777.52, 1151.56], ["TopMetal2", 1105.52, 1151.56], ["TopMetal2", 1433.52, 1151.56], ["TopMetal2", 1761.52, 1151.56], ["TopMetal2", 2089.52, 1151.56], ["TopMetal2", 2417.52, 1151.56], ["TopMetal2", 2745.52, 1151.56], ["TopMetal2", 3073.52, 1151.56], ["TopMetal2", 3401.52, 1151.56], ["TopMetal2", 3729.52, 1151.56], ["TopMetal2", 4057.52, 1151.56], ["TopMetal2", 4385.52, 1151.56], ["TopMetal2", 4713.52, 1151.56], ["TopMetal2", 5041.52, 1151.56], ["TopMetal2", 5369.52, 1151.56], ["TopMetal2", 5697.52, 1151.56], ["TopMetal2", 6025.52, 1151.56], ["TopMetal2", 6353.52, 1151.56], ["TopMetal2", 6681.52, 1151.56], ["TopMetal2", 7009.52, 1151.56], ["TopMetal2", 7337.52, 1151.56], ["TopMetal2", 7665.52, 1151.56],
    ["TopMetal2", 121.52, 1211.56], ["TopMetal2", 449.52, 1211.56], ["TopMetal2", 777.52, 1211.56], ["TopMetal2", 1105.52, 1211.56], ["TopMetal2", 1433.52, 1211.56], ["TopMetal2", 1761.52, 1211.56], ["TopMetal2", 2089.52, 1211.56], ["TopMetal2", 2417.52, 1211.56], ["TopMetal2", 2745.52, 1211.56], ["TopMetal2", 3073.52, 1211.56], ["TopMetal2", 3401.52, 1211.56], ["TopMetal2", 3729.52, 1211.56], ["TopMetal2", 4057.52, 1211.56], ["TopMetal2", 4385.52, 1211.56], ["TopMetal2", 4713.52, 1211.56], ["TopMetal2", 5041.52, 1211.56], ["TopMetal2", 5369.52, 1211.56], ["TopMetal2", 5697.52, 1211.56], ["TopMetal2", 6025.52, 1211.56], ["TopMetal2", 6353.52, 1211.56], ["TopMetal2", 6681.52, 1211.56], ["TopMetal2", 7009.52, 1211.56], ["TopMetal2", 7337.52, 1211.56], ["TopMetal2", 7665.52, 1211.56],
    ["TopMetal2", 121.52, 1271.56], ["TopMetal2", 449.52, 1271.56], ["TopMetal2", 777.52, 1271.56], ["TopMetal2", 1105.52, 1271.56], ["TopMetal2", 1433.52, 1271.56], ["TopMetal2", 1761.52, 1271.56], ["TopMetal2", 2089.52, 1271.56], ["TopMetal2", 2417.52, 1271.56], ["TopMetal2", 2745.52, 1271.56], ["TopMetal2", 3073.52, 1271.56], ["TopMetal2", 3401.52, 1271.56], ["TopMetal2", 3729.52, 1271.56], ["TopMetal2", 4057.52, 1271.56], ["TopMetal2", 4385.52, 1271.56], ["TopMetal2", 4713.52, 1271.56], ["TopMetal2", 5041.52, 1271.56], ["TopMetal2", 5369.52, 1271.56], ["TopMetal2", 5697.52, 1271.56], ["TopMetal2", 6025.52, 1271.56], ["TopMetal2", 6353.52, 1271.56], ["TopMetal2", 6681.52, 1271.56], ["TopMetal2", 7009.52, 1271.56], ["TopMetal2", 7337.52, 1271.56], ["TopMetal2", 7665.52, 1271.56],
    ["TopMetal2", 121.52, 1331.56], ["TopMetal2", 449.52, 1331.56], ["TopMetal2", 777.52, 1331.56], ["TopMetal2", 1105.52, 1331.56], ["TopMetal2", 1433.52, 1331.56], ["TopMetal2", 1761.52, 1331.56], ["TopMetal2", 2089.52, 1331.56], ["TopMetal2", 2417.52, 1331.56], ["TopMetal2", 2745.52, 1331.56], ["TopMetal2", 3073.52, 1331.56], ["TopMetal2", 3401.52, 1331.56], ["TopMetal2", 3729.52, 1331.56], ["TopMetal2", 4057.52, 1331.56], ["TopMetal2", 4385.52, 1331.56], ["TopMetal2", 4713.52, 1331.56], ["TopMetal2", 5041.52, 1331.56], ["TopMetal2", 5369.52, 1331.56], ["TopMetal2", 5697.52, 1331.56], ["TopMetal2", 6025.52, 1331.56], ["TopMetal2", 6353.52, 1331.56], ["TopMetal2", 6681.52, 1331.56], ["TopMetal2", 7009.52, 1331.56], ["TopMetal2", 7337.52, 1331.56], ["TopMetal2", 7665.52, 1331.56],
    ["TopMetal2", 121.52, 1391.56], ["TopMetal2", 449.52, 1391.56], ["TopMetal2", 777.52, 1391.56], ["TopMetal2", 1105.52, 1391.56], ["TopMetal2", 1433.52, 1391.56], ["TopMetal2", 1761.52, 1391.56], ["TopMetal2", 2089.52, 1391.56], ["TopMetal2", 2417.52, 1391.56], ["TopMetal2", 2745.52, 1391.56], ["TopMetal2", 3073.52, 1391.56], ["TopMetal2", 3401.52, 1391.56], ["TopMetal2", 3729.52, 1391.56], ["TopMetal2", 4057.52, 1391.56], ["TopMetal2", 4385.52, 1391.56], ["TopMetal2", 4713.52, 1391.56], ["TopMetal2", 5041.52, 1391.56], ["TopMetal2", 5369.52, 1391.56], ["TopMetal2", 5697.52, 1391.56], ["TopMetal2", 6025.52, 1391.56], ["TopMetal2", 6353.52, 1391.56], ["TopMetal2", 6681.52, 1391.56], ["TopMetal2", 7009.52, 1391.56], ["TopMetal2", 7337.52, 1391.56], ["TopMetal2", 7665.52, 1391.56],
    ["TopMetal2", 121.52, 1451.56], ["TopMetal2", 449.52, 1451.56], ["TopMetal2", 777.52, 1451.56], ["TopMetal2", 1105.52, 1451.56], ["TopMetal2", 1433.52, 1451.56], ["TopMetal2", 1761.52, 1451.56], ["TopMetal2", 2089.52, 1451.56], ["TopMetal2", 2417.52, 1451.56], ["TopMetal2", 2745.52, 1451.56], ["TopMetal2", 3073.52, 1451.56], ["TopMetal2", 3401.52, 1451.56], ["TopMetal2", 3729.52, 1451.56], ["TopMetal2", 4057.52, 1451.56], ["TopMetal2", 4385.52, 1451.56], ["TopMetal2", 4713.52, 1451.56], ["TopMetal2", 5041.52, 1451.56], ["TopMetal2", 5369.52, 1451.56], ["TopMetal2", 5697.52, 1451.56], ["TopMetal2", 6025.52, 1451.56], ["TopMetal2", 6353.52, 1451.56], ["TopMetal2", 6681.52, 1451.56], ["TopMetal2", 7009.52, 1451.56], ["TopMetal2", 7337.52, 1451.56], ["TopMetal2", 7665.52, 1451.56],
    ["TopMetal2", 121.52, 1511.56], ["TopMetal2", 449.52, 1511.56], ["TopMetal2", 777.52, 1511.56], ["TopMetal2", 1105.52, 1511.56], ["TopMetal2", 1433.52, 1511.56], ["TopMetal2", 1761.52, 1511.56], ["TopMetal2", 2089.52, 1511.56], ["TopMetal2", 2417.52, 1511.56], ["TopMetal2", 2745.52, 1511.56], ["TopMetal2", 3073.52, 1511.56], ["TopMetal2", 3401.52, 1511.56], ["TopMetal2", 3729.52, 1511.56], ["TopMetal2", 4057.52, 1511.56], ["TopMetal2", 4385.52, 1511.56], ["TopMetal2", 4713.52, 1511.56], ["TopMetal2", 5041.52, 1511.56], ["TopMetal2", 5369.52, 1511.56], ["TopMetal2", 5697.52, 1511.56], ["TopMetal2", 6025.52, 1511.56], ["TopMetal2", 6353.52, 1511.56], ["TopMetal2", 6681.52, 1511.56], ["TopMetal2", 7009.52, 1511.56], ["TopMetal2", 7337.52, 1511.56], ["TopMetal2", 7665.52, 1511.56],
]
