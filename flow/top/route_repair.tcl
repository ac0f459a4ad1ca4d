# ------------------------------------------------------------------
# route_repair.tcl  Top repair on extracted routes, final layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] .. part clock_rule.tcl]
start_level top
read_views_at {slow fast}
load_stage 9_route
read_func_sdc_propagated
add_sram_hold_margin $sram_hold_margin
read_wire_rc
set_routing_layers -signal $top_min_layer-$top_max_layer \
    -clock Metal4-$top_max_layer
set clock_layers [list Metal4 Metal5 $top_max_layer]
set extraction_rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

# ==================================================================
# Repair on extracted wires
# ==================================================================
# Repair before routing works on estimated wires, which read the
# counter memory's input paths up to 0.4 ns faster than the extracted
# routes do. Sign-off's slow corner has 12% more wire capacitance than
# this nominal extraction, and read a long path across the strip 0.5 ns
# slower, so the repair runs below a floor of 0.4 ns and aims at
# 0.35 ns, and it runs on any hold miss and on any slew, load or fanout
# over its limit. It routes the design again, which moves the clock
# groups apart by up to 0.2 ns, so a route that needs none is kept as
# it is. The fill comes out to leave room and goes back after.
set setup_floor 0.4
set repair_setup_margin 0.35
read_spef [stage_file 9_route.spef]

# Signal slew is held 10% inside its limit here, for the same reason:
# sign-off read 1.23 ns against 1.2 ns at a time bus register that this
# extraction had passed.
set_max_transition [expr {0.9 * $max_transition}] [current_design]
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                            + [sta::max_fanout_violation_count]}]
puts [format "before repair: setup %.3f ns, hold %.3f ns, %d pins over a limit" \
          $worst_setup $worst_hold $limit_misses]
report_clock_slacks

set violations_file [report_file drc.rpt]
if {$worst_setup < $setup_floor || $worst_hold < 0 || $limit_misses > 0} {
    # The trunks keep their layers when the repair routes them again.
    set clock_trunk_nets [clock_trunk_net_names]
    set clock_min_layer Metal4
    set clock_max_layer $top_max_layer
    set layer_hook [setting_from_env ROUTE_HOOK ""]
    if {$layer_hook ne ""} {
        require_file $layer_hook "routing hook"
        source $layer_hook
    }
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

    # The repair's rebuffering can leave a buffer whose loads all moved
    # to another driver (rebuffer1155 on a scan link). Such a buffer and
    # its input diode come out, and its input net is routed again.
    set unloaded_inputs {}
    foreach inst [[block] getInsts] {
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL" || ![$cell is_buffer]} {
            continue
        }
        set loaded 0
        set input_net NULL
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set loaded [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
            } else {
                set input_net $net
            }
        }
        if {!$loaded && $input_net ne "NULL"} {
            lappend unloaded_inputs [$input_net getName] [$inst getName]
        }
    }
    if {[llength $unloaded_inputs] > 0} {
        global_route -start_incremental
    }
    foreach {net_name inst_name} $unloaded_inputs {
        foreach iterm [[[block] findNet $net_name] getITerms] {
            set other [$iterm getInst]
            if {[string match "antenna_${inst_name}_*" [$other getName]]} {
                odb::dbInst_destroy $other
            }
        }
        puts "unloaded buffer removed: $inst_name"
        odb::dbInst_destroy [[block] findInst $inst_name]
    }
    if {[llength $unloaded_inputs] > 0} {
        foreach {name inst_name} $unloaded_inputs {
            set net [[block] findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $violations_file -verbose 0
    }
    # The repair's routes can push a clock net off its rule again.
    mend_clock_rule $clock_layers $pin_access_reach $clock_reroutes $violations_file
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
} else {
    puts "repair: none needed"
}

# ==================================================================
# Clock balance on the repaired routes
# ==================================================================
# The repair's routes can move the clock groups apart again, and so
# can the routing stage's last round of pads: in run layout_r12_5, with
# two rounds there, the final layout had the north band's group of
# u_part0 at 4.165 ns and that of u_part2 at 3.939 ns. The groups are
# padded on the extracted wires as in the routing stage, round by round
# until a round adds no pad. Where no repair was needed, a first round
# without pads only checks the routes.
set hook [setting_from_env ROUTE_HOOK ""]
set clock_min_layer Metal4
set clock_max_layer $top_max_layer
for {set round 1} {$round <= $route_balance_rounds} {incr round} {
    extract_routes final_balance.spef
    set pads [pad_routed_groups]
    puts "clock balance on the repaired routes, round $round: $pads pads"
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

# ==================================================================
# Final layout
# ==================================================================
# A net that shares its name with an instance is renamed, because the
# netlist cannot hold both (the repeater lines name both alike).
set renamed 0
foreach net [[block] getNets] {
    set name [$net getName]
    if {[[block] findInst $name] ne "NULL"} {
        $net rename ${name}_out
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"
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
report_clock_sinks
foreach {clock_name pin_name} {clk_core clk_core clk_ring clk_ring} {
    report_groups $clock_name $pin_name
}
report_cell_counts
report_tns
report_worst_slack -max
report_worst_slack -min
puts "antennas: [check_antennas] nets over the ratio"
report_check_types -max_slew
report_enable_tree scan_en
puts "router violations: $violations"
report_clock_latency -digits 3 > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
