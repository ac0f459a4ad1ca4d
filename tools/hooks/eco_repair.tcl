# ------------------------------------------------------------------
# eco_repair.tcl  laypnr setup repair of the ECO's placed logic
# ------------------------------------------------------------------

# Sourced by the ECO placement stage in place of its plain repair.
# Paths of held cells read worse on estimates than on their extracted
# routes, and the repair would stop at them, so it closes every end that
# it can reach. It may rebuild the new cones' logic, which the
# equivalence proof of the sign-off run covers, and moves no cell.
set_opt_config -close_reachable 1
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin $eco_setup_margin -remap -skip_cell_moves
