# ------------------------------------------------------------------
# routed_repair.tcl  laypnr repair on extracted routes
# ------------------------------------------------------------------

# Sourced by the top's repair stage in place of its incremental route:
# laypnr repairs on extracted wires, routes again and keeps a round
# only where it gains. Clock cells are kept by their dont_touch.
repair_routed_timing -setup_margin $repair_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -output_drc $violations_file]
