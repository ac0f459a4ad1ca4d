# ------------------------------------------------------------------
# detail_route.tcl  Top fill and detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level top
read_views_at {slow fast}
load_stage 8_grt
read_func_sdc_propagated
read_wire_rc
set clock_layers [list Metal4 Metal5 $top_max_layer]
set_routing_layers -signal $top_min_layer-$top_max_layer \
    -clock [lindex $clock_layers 0]-[lindex $clock_layers end]

# ==================================================================
# Fill
# ==================================================================
# Filler cells only, and before the wires: the kit's decap cells break
# a Metal1 rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==================================================================
# Detailed route
# ==================================================================
set violations_file [report_file drc.rpt]
file delete -force $violations_file
detailed_route -output_drc $violations_file -verbose 1

# A clock net above the leaves that the router leaves narrow or off its
# layers away from its pins is routed again, a few times at most.
for {set round 1} {$round <= $clock_reroutes} {incr round} {
    set misses [clock_rule_misses $clock_layers $pin_access_reach]
    puts "clock rule, round $round: [llength $misses] nets narrow or off their layers"
    if {[llength $misses] == 0} {
        break
    }
    foreach net $misses {
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $violations_file -verbose 0 -or_seed $round
}
set misses [clock_rule_misses $clock_layers $pin_access_reach]
puts "clock rule: [llength $misses] nets left narrow or off their layers"

# Nets that still break the antenna ratio on their detailed routes get
# diodes in room made by taking the fill out, and are routed again.
for {set round 1} {$round <= 2} {incr round} {
    set antenna_nets [check_antennas]
    puts "antennas, round $round: $antenna_nets nets over the ratio"
    if {$antenna_nets == 0} {
        break
    }
    remove_fillers
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $violations_file -verbose 0
}
set violations [count_violations $violations_file]
save_stage 9_route

# ==================================================================
# Reports
# ==================================================================
# The ECO stage repairs on these wires, extracted, and writes the final
# layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report [report_file 9_route.rpt]
report_clock_slacks
report_clock_sinks
report_tns
report_worst_slack -max
report_worst_slack -min
puts "antennas: [check_antennas] nets over the ratio"
puts "router violations: $violations"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
