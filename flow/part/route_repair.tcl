# ------------------------------------------------------------------
# route_repair.tcl  Partition hold repair on extracted routes
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
start_level part
read_views_at {slow fast}
load_stage final
read_func_sdc_propagated
read_wire_rc
set_routing_layers -signal $part_min_layer-$part_max_layer \
    -clock $part_clock_min_layer-$part_clock_max_layer
set extraction_rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

# ==================================================================
# Repair on extracted wires
# ==================================================================
# Gated clock nets climb to Metal5 and back through many vias, and
# their routed delay reaches 0.25 ns where the estimate gave 0.1 ns.
# Scan links behind them missed hold at the fast corner by up to
# 0.04 ns after routing, so timing is repaired on the extracted routes.
extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "before repair:"
report_worst_slack -max
report_worst_slack -min

# The repair times the nominal extraction, while the slow corner takes 12%
# more capacitance, which cost up to 0.23 ns on the SRAM input paths. The
# partition's timing view then asked for a longer period than the top's
# clock, so the repair keeps 0.25 ns.
set repair_setup_margin 0.25
set violations_file [report_file drc.rpt]
remove_fillers
set hook [setting_from_env REPAIR_HOOK ""]
if {$hook ne ""} {
    require_file $hook "repair hook"
    source $hook
} else {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $repair_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    file delete -force $violations_file
    detailed_route -output_drc $violations_file -verbose 0
}

# The repair's routes can push a clock net off its rule again.
source [file join [file dirname [info script]] clock_rule.tcl]
mend_clock_rule [list $part_clock_min_layer $part_clock_max_layer] $pin_access_reach 20 $violations_file
filler_placement $fill_cells
global_connect
check_placement -verbose
set violations [count_violations $violations_file]

# ==================================================================
# Final layout
# ==================================================================
save_stage 10_repair
save_stage final
write_def [stage_file final.def]
write_verilog [stage_file final.v]

# ==================================================================
# Reports
# ==================================================================
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file final.spef]
read_spef [stage_file final.spef]
set report [report_file final.rpt]
report_clock_slacks
report_cell_counts
report_tns
report_worst_slack -max
report_worst_slack -min
puts "antennas: [check_antennas] nets over the ratio"
report_check_types -max_slew
report_enable_tree scan_en
puts "router violations: $violations"
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
