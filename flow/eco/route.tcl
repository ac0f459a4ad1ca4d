# ------------------------------------------------------------------
# route.tcl  ECO detailed route, repair, fill and final layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level part
read_views_at {slow fast}
load_stage 12_eco_grt
read_func_sdc_propagated
read_wire_rc
set_routing_layers -signal $part_min_layer-$part_max_layer \
    -clock $part_clock_min_layer-$part_clock_max_layer
set extraction_rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

# ==================================================================
# Detailed route
# ==================================================================
# The router keeps the wires that stand and routes the nets that the
# ECO left without them.
set violations_file [report_file drc.rpt]
file delete -force $violations_file
detailed_route -output_drc $violations_file -verbose 1
source [file join [file dirname [info script]] .. part clock_rule.tcl]
set clock_layers [list $part_clock_min_layer $part_clock_max_layer]
mend_clock_rule $clock_layers $pin_access_reach 20 $violations_file
count_violations $violations_file
save_stage 13_eco_route

# ==================================================================
# Repair on extracted wires
# ==================================================================
# As in the release's own repair stage, setup and hold are repaired on
# the extracted routes. Clock cells keep their dont_touch, so the tree
# stays as it was.
extract_parasitics -ext_model_file $extraction_rules
puts "before repair:"
report_worst_slack -max
report_worst_slack -min

# The repair's own extraction reads setup about 0.2 ns better than the
# sign-off timing did on the release's layout, so the new logic is given
# that much more. The release's paths met hold with 0.09 ns or more on the
# same reading, and a lower hold target pads only what the ECO touched.
set repair_setup_margin [setting_from_env ECO_REPAIR_SETUP_MARGIN 0.5]
set hold_margin [setting_from_env ECO_HOLD_MARGIN 0.05]
# Every cell that the release placed is held where it stands and as it
# is, so the repair works on the ECO's cells and nets alone.
set handle [open [report_file eco_added.txt]]
array set eco_cell {}
foreach name [split [string trim [read $handle]] "\n"] {
    set eco_cell($name) 1
}
close $handle
set held {}
foreach inst [[block] getInsts] {
    if {[info exists eco_cell([$inst getName])] || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
        continue
    }
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend held $inst
}
set fixed_clock {}
foreach inst [[block] getInsts] {
    if {![info exists eco_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed_clock $inst
    }
}
puts "repair: [llength $held] cells held, [llength $fixed_clock] clock and kept cells locked"

set hook [setting_from_env REPAIR_HOOK ""]
if {$hook ne ""} {
    require_file $hook "repair hook"
    source $hook
} else {
    global_route -start_incremental
    repair_timing -setup -setup_margin $repair_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    file delete -force $violations_file
    detailed_route -output_drc $violations_file -verbose 0
}
foreach inst $held {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
}
foreach inst $fixed_clock {
    $inst setPlacementStatus PLACED
}
mend_clock_rule $clock_layers $pin_access_reach 20 $violations_file
filler_placement $fill_cells
global_connect
check_placement -verbose
set violations [count_violations $violations_file]

# ==================================================================
# Final layout
# ==================================================================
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
puts "router violations: $violations"
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
