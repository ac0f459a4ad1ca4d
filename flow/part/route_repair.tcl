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
set clock_layers [list $part_clock_min_layer $part_clock_max_layer]
mend_clock_rule $clock_layers $pin_access_reach 20 $violations_file

# ==================================================================
# Clock balance on the routes
# ==================================================================
# Routing adds to the tree's branches unevenly: on the partition
# synthesized at high effort, the leaves of some ungated branches came
# 0.01 ns after their estimate and others 0.12 ns, and the gate branches
# that drive their leaves straight from the gate 0.13 ns. The tree's
# estimated spread of 0.219 ns became 0.272 ns on the routes. Each leaf
# buffer whose first sink comes more than the balance skew before the
# tree's last sink, on the extracted routes, gets a pad in front of it,
# and the pads are routed. The own clock-tree check, at the slow corner
# on its own scaled extraction, read up to 0.06 ns more than this stage
# aims at (0.242 ns after pads at 0.20 ns, 0.239 ns at 0.18 ns), so the
# balance skew is 0.16 ns.
extract_parasitics -for_timing -ext_model_file $extraction_rules
set early_leaves [early_clock_leaves clk_core $part_route_skew]
puts [format "clock balance on routes: %d leaves before %.3f ns, %.3f ns before the last sink at %.3f ns, %d gates among them" \
          [llength $early_leaves] $balance_early $part_route_skew $balance_latest $balance_unpadded]
if {[llength $early_leaves] > 0} {
    global_route -start_incremental
    foreach leaf $early_leaves {
        pad_clock_leaf $leaf $part_pad_master $clock_rule
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $violations_file -verbose 0
    mend_clock_rule $clock_layers $pin_access_reach 20 $violations_file
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    early_clock_leaves clk_core $part_route_skew
    puts [format "clock balance on routes: %d pads, sinks from %.3f to %.3f ns" \
              [llength $early_leaves] $balance_earliest $balance_latest]
}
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
