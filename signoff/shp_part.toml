include = "signoff/shp_part.limits.toml"
design = "designs/shp_part.json"

# The flat design is large, so every tool's time-out is six times its
# default: the mutant check's equivalence proofs stopped undecided at
# the default.
patience = 6

[files]
synth = "build/synth/shp_part/synth.v"
def   = "build/part/final.def"
gds   = "build/part/final.gds"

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

# ==========================================================================
# Port budgets
# ==========================================================================

# The partition's share of each cycle at its ports, derived from the top's
# in the constraints document.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name       = "time_ns*"
input_ns   = [0.0, 4.0]

[[timing.port]]
name       = "desc_*"
input_ns   = [0.0, 4.0]
output_ns  = [0.0, 4.0]

[[timing.port]]
name       = "grant_*"
input_ns   = [0.0, 4.0]
output_ns  = [0.0, 4.0]

[[timing.port]]
name       = "done_*"
input_ns   = [0.0, 4.0]

[[timing.port]]
name       = "gate_state*"
output_ns  = [0.0, 4.0]

[[timing.port]]
name       = "ring_*"
input_ns   = [0.0, 20.0]
output_ns  = [0.0, 20.0]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]

# The testbench runs the partition inside the top, so the top's counter
# memory needs its entry here too.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib  = { slow = "build/grade/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/grade/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/shp_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shp_part.shift.sdc"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan"

# ==========================================================================
# Structure
# ==========================================================================

[[allow]]
what   = "unread_input"
names  = ["done_len"]
reason = "the partition port list carries the transmit-done length, which only the top's counters use; a done changes the partition's state by its port alone, because each frame's length was charged at its grant and is held per outstanding frame"

# The reader and synthesis name the bits of the credit unit's unpacked
# arrays apart (held_count[0] against held_count[0][0], pipe_valid[1:6]
# from 1 against from 0), so its registers find no partner. The
# equivalence checker proves the placed partition equal to the RTL with
# these registers in it (make equiv-part-placed, in every landing check).
[[retimed]]
registers = ["u_credit.*"]
reason    = "register names of the credit unit's unpacked arrays differ between the RTL reader and synthesis; the unit is proved equal to the RTL by the equivalence checker on the placed partition"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["clear", "u_ring_node.request", "u_ring_node.response_ack", "u_ring_node.response_nack"]
reason = "four-phase handshake of the ring node through two-flop synchronizers; clear gives the core side's ready level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_wdata"]
reason = "held in the ring domain while the request is high, and loaded in the core domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
reason = "the register block's answer, held in the core domain from its acknowledge until the next request, and loaded in the ring domain only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous resets, released through the two-flop reset synchronizers of their own domains"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.second_stage"]
modes  = ["func"]
reason = "the synchronized core reset clears the ring node's copy of core_ready at once, so that no ring access is accepted once the core is in reset; it is released while core_ready is still low for the memory clear, so both flops leave reset with their input at the reset value and the release needs no synchronizer on clk_ring"
