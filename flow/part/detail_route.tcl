# ------------------------------------------------------------------
# detail_route.tcl  Partition detailed route, fill and final layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level part
read_views_at {slow fast}
load_stage 8_grt
read_func_sdc_propagated
read_wire_rc
set_routing_layers -signal $part_min_layer-$part_max_layer \
    -clock $part_clock_min_layer-$part_clock_max_layer

# ==================================================================
# Detailed route
# ==================================================================
set violations_file [report_file drc.rpt]
file delete -force $violations_file
detailed_route -output_drc $violations_file -verbose 1

# ==================================================================
# Clock rule
# ==================================================================
source [file join [file dirname [info script]] clock_rule.tcl]
set clock_layers [list $part_clock_min_layer $part_clock_max_layer]
set clock_rule_rounds 20
mend_clock_rule $clock_layers $pin_access_reach $clock_rule_rounds $violations_file
set violations [count_violations $violations_file]
save_stage 9_route

# ==================================================================
# Fill
# ==================================================================
# Filler cells only: the kit's decap cells break a Metal1 rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==================================================================
# Final layout
# ==================================================================
save_stage final
write_def [stage_file final.def]
write_verilog [stage_file final.v]

# ==================================================================
# Reports
# ==================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file final.spef]
read_spef [stage_file final.spef]
set report [report_file final.rpt]
report_clock_slacks
report_clock_sinks
report_cell_counts
report_tns
report_worst_slack -max
report_worst_slack -min
puts "antennas: [check_antennas] nets over the ratio"
puts "router violations: $violations"
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
