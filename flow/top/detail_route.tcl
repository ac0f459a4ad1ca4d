# ------------------------------------------------------------------
# detail_route.tcl  Top fill, detailed route and clock balance
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] .. part clock_rule.tcl]
start_level top
read_views_at {slow fast}
load_stage 8_grt
read_func_sdc_propagated
read_wire_rc
set clock_min_layer Metal4
set clock_max_layer $top_max_layer
set clock_layers [list Metal4 Metal5 $top_max_layer]
set_routing_layers -signal $top_min_layer-$top_max_layer \
    -clock $clock_min_layer-$clock_max_layer
set extraction_rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
set violations_file [report_file drc.rpt]

# ==================================================================
# Fill and detailed route
# ==================================================================
# route_top (flow/top/clock_balance.tcl) places the fill, routes, mends
# the clock rule and cures antennas.
route_top

# ==================================================================
# Clock balance on the routes
# ==================================================================
# Routing adds more to the tree builder's leaves than to the trunks:
# the taps of the north band came out 0.1 to 0.2 ns later against the
# partition pins than at global route. The groups are padded again on
# the extracted wires, and only the nets that the pads cut are routed
# again. Routing the whole design afresh moved two west forks onto
# 1.7 mm of Metal3 each, because the north band's Metal5 between the
# straps' via stacks was taken by then. The pads of a round change the routes beside them, and a pad's own
# output can go round a blockage (90 um for a pad 8 um from its tap in
# run layout_r12_5), so each round is judged on the wires of the next,
# and the rounds go on until one adds no pad.
set hook [setting_from_env ROUTE_HOOK ""]
for {set round 1} {$round <= $route_balance_rounds} {incr round} {
    extract_routes 9_route.spef
    set pads [pad_routed_groups]
    puts "clock balance on the routes, round $round: $pads pads"
    set clock_trunk_nets [clock_trunk_net_names]
    if {$hook ne ""} {
        require_file $hook "routing hook"
        source $hook
    }
    global_route -end_incremental
    if {$pads == 0} {
        filler_placement $fill_cells
        global_connect
        break
    }
    route_top
}
set violations [count_violations $violations_file]
save_stage 9_route

# ==================================================================
# Reports
# ==================================================================
# The repair stage works on these wires, extracted, and writes the
# final layout.
extract_routes 9_route.spef
foreach {clock_name pin_name} {clk_core clk_core clk_ring clk_ring} {
    report_groups $clock_name $pin_name
}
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
