# ------------------------------------------------------------------
# cts.tcl  Partition clock trees and repair behind them
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level part
read_views_at {slow fast}
load_stage 6_place
read_func_sdc
read_wire_rc
set_routing_layers -signal $part_min_layer-$part_max_layer \
    -clock $part_clock_min_layer-$part_clock_max_layer

# ==================================================================
# Clock trees
# ==================================================================
# Both clocks get a tree of their own. Leaves take eight sinks at most,
# the kit's fanout limit. Routing and extraction added 0.09 to 0.12 ns
# to the tree's skew, so the bound is well inside the partition's
# 0.25 ns. No buffer below 4x is used: chains of 2x buffers behind clock
# gates gained up to 0.26 ns in routing against 0.14 ns elsewhere. The
# leaves are 4x buffers, since 8x leaves on eight registers cost about a
# fifth of the clock power for nothing.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_size \
    -max_skew $part_tree_skew -max_sink_slew $clock_sink_slew -apply_ndr none \
    -buf_list $part_tree_buffers -sink_clustering_buffer $part_leaf_buffer

# ==================================================================
# Buffers behind clock gates
# ==================================================================
# The estimate that balances the tree missed the routed delay of the
# branches behind clock gates more than that of the rest. On the routed
# partition of the closing run at 612a3ef, routing added 0.155 ns on
# average to the sinks behind gate branches over 700 um long, and
# 0.096 ns to ungated sinks, and the excess followed the gated branch's
# length (correlation 0.64). The gate engine's close-time registers,
# each gate's 27 spread over up to 600 um, came last, and the
# partition's skew was 0.296 ns against its 0.25 ns budget. The 4x and
# 8x buffers inside those branches that already drive a slew over
# 80 ps here, the long and loaded nets, become 16x: their branches then
# lie early in the estimate by about what routing adds, and their delay
# depends less on the routed load.
#
# The 4x buffers above the leaves that this leaves behind a gate become
# 8x. On the routed partition of the window and ring node mends, the
# register block's answer gate fed its 32 registers through three 4x
# stages, and they came 0.045 ns after every other sink.
#
# The 8x rule speeds up every level of a branch, and a branch of several
# levels can come out ahead of the whole tree: on the partition
# synthesized at high effort it put the 64 base-time registers, three
# levels below their gate, 0.066 ns ahead of the tree's earliest sink,
# and the routed skew was 0.316 ns. A buffer that it changed is set back
# to 4x where its sinks then arrive before the earliest sink of the tree
# as built. The 16x buffers stay: they are meant to lie early in the
# estimate, and a branch set back from 16x came 0.26 ns later after
# routing than its estimate.
estimate_parasitics -placement
set tree_floor [earliest_clock_arrival clk_core [all_clock_sinks clk_core]]
set behind_gates [nets_behind_clock_gates]
set changed {}
set gated_upsized 0
set gated_inner 0
foreach {net leaf} [clock_net_levels] {
    if {$leaf || ![dict exists $behind_gates [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_4 sg13g2_buf_8}} {
        continue
    }
    set slew [get_property [get_pins "[$inst getName]/X"] slew_max_rise]
    if {$slew > $gated_tree_slew} {
        replace_cell [$inst getName] $gated_tree_buffer
        incr gated_upsized
    } elseif {$master eq "sg13g2_buf_4"} {
        replace_cell [$inst getName] $gated_inner_buffer
        lappend changed [$inst getName] $master
        incr gated_inner
    }
}
puts "clock buffers behind gates: $gated_upsized of [dict size $behind_gates] nets' drivers set to $gated_tree_buffer, $gated_inner to $gated_inner_buffer"
estimate_parasitics -placement
set set_back 0
foreach {name master} $changed {
    set sinks [clock_sinks_below [[block] findInst $name]]
    if {[earliest_clock_arrival clk_core $sinks] < $tree_floor} {
        replace_cell $name $master
        incr set_back
    }
}
puts [format "clock buffers behind gates: %d set back, whose sinks came before the tree's earliest at %.3f ns" \
          $set_back $tree_floor]

# The root buffer of clk_core is 16x. The tree builder can place it far
# from the clock pin with an 8x buffer: in the same layout it stood
# 690 um from the pin, drove 0.41 pF to the four top branches, and took
# 0.21 ns more than a 16x buffer.
set rooted 0
foreach iterm [[[[block] findBTerm clk_core] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $part_tree_buffers
            && [[$inst getMaster] getName] ne $part_root_buffer} {
        replace_cell [$inst getName] $part_root_buffer
        incr rooted
    }
}
puts "clock root: $rooted buffers set to $part_root_buffer"

# A clock gate that drives more than four flops directly gets a buffer
# behind it, so the gate's own weak output sees one load.
set buffered 0
foreach inst [[block] getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set flops 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_flop_master [[$iterm getInst] getMaster]]} {
            incr flops
        }
    }
    if {$flops > $gate_direct_flops} {
        set name [string map {[ _ ] _ . _} [$inst getName]]
        insert_buffer -net [[$output getNet] getName] -buffer_cell $gate_buffer \
            -buffer_name ${name}_gclk -net_name ${name}_gclk
        incr buffered
    }
}
puts "clock gates: $buffered buffered behind the gate"

# ==================================================================
# Clock rule
# ==================================================================
# Nets above the leaf buffers take twice the minimum width and spacing,
# and the router keeps them on Metal4 and Metal5. The leaf nets take
# the rule too, on any layer: it keeps their coupling down, which cut
# the skew after routing by 0.02 to 0.03 ns.
require_file $clock_rule_file "clock routing rule"
source $clock_rule_file
set ruled 0
set leaves 0
foreach {net leaf} [clock_net_levels] {
    assign_ndr -ndr $clock_rule -net [$net getName]
    if {$leaf} {
        incr leaves
    } else {
        incr ruled
    }
}
puts "clock rule: $clock_rule on $ruled nets above the leaves and $leaves leaf nets"

# ==================================================================
# Repair behind the tree
# ==================================================================
read_func_sdc_propagated
add_sram_hold_margin $sram_hold_margin
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
set area_before [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $area_before}]
detailed_placement
check_placement -verbose
global_connect

# ==================================================================
# Reports
# ==================================================================
estimate_parasitics -placement
set report [report_file 7_cts.rpt]
report_clock_slacks
report_clock_sinks
report_cell_counts
report_utilization cts
puts [format "hold repair: %.0f um2, %.2f %% of cell area" \
          $hold_area [expr {100 * $hold_area / [cell_area]}]]
report_clock_latency -digits 3
report_clock_skew -digits 3
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 7_cts
