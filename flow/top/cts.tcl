# ------------------------------------------------------------------
# cts.tcl  Top clock trunks, balanced forks and repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
start_level top
read_views_at {slow fast}
load_stage 6_place
read_func_sdc
read_wire_rc
set_routing_layers -signal $top_min_layer-$top_max_layer \
    -clock Metal4-$top_max_layer

# ==================================================================
# Tie cells
# ==================================================================
# Placement's repair can string a tie cell's net through buffers to
# loads across the strip. Such a net is constant, so no timing repair
# sees its slew, which sign-off measured at 2.2 ns on 1.4 mm behind a
# small buffer. Its buffers come out, and every load of every tie cell
# gets a tie of its own.
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set ::dead_nets {}
set strung 0
set ties [concat {*}[lmap master $tie_cells {insts_of_master $master}]]
foreach inst $ties {
    set master [[$inst getMaster] getName]
    set output [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [tree_cell_output [$iterm getInst]] ne ""} {
            set buffered 1
        }
    }
    if {!$buffered} {
        continue
    }
    incr strung
    foreach {iterm parity} [port_sinks $net] {
        $iterm disconnect
        if {$parity} {
            set other [lindex $tie_cells [expr {1 - [lsearch $tie_cells $master]}]]
            set opposite [odb::dbInst_create [block] [[ord::get_db] findMaster $other] [$inst getName]_opposite_[incr strung]]
            set opposite_net [odb::dbNet_create [block] [$opposite getName]_out]
            [lindex [lmap o [$opposite getITerms] {expr {[$o getSigType] eq "SIGNAL" ? $o : [continue]}}] 0] connect $opposite_net
            $iterm connect $opposite_net
            $opposite setLocation {*}[pin_location $iterm]
            $opposite setPlacementStatus PLACED
        } else {
            $iterm connect $net
        }
    }
}
foreach dead $::dead_nets {
    odb::dbNet_destroy $dead
}
set ::dead_nets {}
repair_tie_fanout
puts "tie cells: $strung buffered nets taken apart, a tie for every load"

# ==================================================================
# Kept lines across the strip
# ==================================================================
# The reset lines run along each band and are kept from repair. A load
# in the other band then hangs on a branch across a partition, which
# sign-off read at 1.25 ns of slew. Such a load moves to the nearest
# kept net of its own band that carries the same signal, found back
# through buffers to the net they share, not fed by the load and below
# the fanout limit of eight. The lines' own repeaters stay, since the head of the south line hangs on
# the north band's driver by design.
proc buffered_root {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm X] eq "NULL" || [tree_cell_output $driver] eq ""} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Whether a buffer feeds a net, through buffers only.
proc feeds {inst net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq $inst} {
            return 1
        }
        if {$driver eq "" || [$driver findITerm X] eq "NULL" || [tree_cell_output $driver] eq ""} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc band_of {iterm} {
    set y [lindex [pin_location $iterm] 1]
    if {$y < [$::part_box yMin]} {
        return south
    } elseif {$y > [$::part_box yMax]} {
        return north
    }
    return middle
}

set part_box [[[block] findInst u_part0] getBBox]
set kept_nets [dict create]
foreach net [[block] getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [tree_cell_output [$iterm getInst]] ne ""} {
            dict lappend kept_nets [[buffered_root $net] getName] [list $net [band_of $iterm] [iterm_x $iterm]]
        }
    }
}
set moved 0
dict for {root entries} $kept_nets {
    foreach entry $entries {
        lassign $entry net band
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
                || [[$inst getMaster] getName] eq $line_master} {
                continue
            }
            set own [band_of $iterm]
            if {$own eq $band || $own eq "middle" || $band eq "middle"} {
                continue
            }
            set best ""
            foreach other $entries {
                lassign $other other_net other_band other_x
                set loads [llength [lmap other_iterm [$other_net getITerms] {
                    expr {[$other_iterm isInputSignal] ? 1 : [continue]}}]]
                if {$other_band ne $own || $loads >= $::clock_leaf_size || [feeds $inst $other_net]} {
                    continue
                }
                set distance [expr {abs($other_x - [iterm_x $iterm])}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other_net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                continue
            }
            set kept [list [$inst isDoNotTouch] [$best isDoNotTouch]]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            $best setDoNotTouch 0
            $iterm disconnect
            $iterm connect $best
            $net setDoNotTouch 1
            $best setDoNotTouch [lindex $kept 1]
            $inst setDoNotTouch [lindex $kept 0]
            incr moved
        }
    }
}
puts "kept lines: $moved loads moved to a line of their own band"

# A repeater left without loads at a line's end goes, and so does any
# repeater that drove only it.
set removed 0
for {set found 1} {$found} {} {
    set found 0
    foreach inst [[block] getInsts] {
        set output [tree_cell_output $inst]
        if {$output eq "" || [$inst findITerm GCLK] ne "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
            || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] > 0} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set kept [$input isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $input setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        $input setDoNotTouch $kept
        incr removed
        set found 1
        break
    }
}
puts "kept lines: $removed repeaters without loads removed"

# The head of the south line hangs on its driver in the north band, a
# drop of 1.3 mm round a partition that sign-off read at 1.22 ns of
# slew. Such a drop gets a repeater halfway, in the nearest channel or
# end of the strip.
set passages {}
set parts [lsort -integer -index 0 [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "shp_part"
          ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]}}]]
set edge [[[block] getCoreArea] xMin]
foreach part $parts {
    lappend passages [expr {($edge + [lindex $part 0]) / 2}]
    set edge [lindex $part 1]
}
lappend passages [expr {($edge + [[[block] getCoreArea] xMax]) / 2}]
set repeated 0
foreach net [[block] getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [tree_cell_output [$driver getInst]] eq "" || [band_of $driver] eq "middle"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]
            || [band_of $iterm] eq "middle" || [band_of $iterm] eq [band_of $driver]} {
            continue
        }
        set x [expr {([lindex [pin_location $driver] 0] + [lindex [pin_location $iterm] 0]) / 2}]
        set passage [lindex [lsort -real -index 1 [lmap candidate $passages {
            list $candidate [expr {abs($candidate - $x)}]}]] 0 0]
        set y [expr {([$part_box yMin] + [$part_box yMax]) / 2}]
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        set made [insert_buffer -load_pins [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
                      -buffer_cell $line_master -location [list [um $passage] [um $y]] \
                      -buffer_name [$net getName]_drop -net_name [$net getName]_drop_out]
        set drop [[block] findInst [get_full_name $made]]
        $drop setDoNotTouch 1
        [[$drop findITerm X] getNet] setDoNotTouch 1
        $net setDoNotTouch 1
        $inst setDoNotTouch $kept
        incr repeated
    }
}
puts "kept lines: $repeated drops across the strip given a repeater"

# The trunks run on Metal4 to TopMetal1 at twice the minimum width, far
# from the platform's estimate for clock wires, which the tree builder
# and the balance below would otherwise take for every clock net.
set_wire_rc -clock -layer Metal5

# ==================================================================
# Clock cells placed by script
# ==================================================================
set trunk_master  sg13g2_buf_16
set leaf_master   sg13g2_buf_8
set trunk_spacing 1000.0
set clock_cells   {}
set clock_nets    {}

# A cell's output net takes the cell's name with _out, since a netlist
# cannot hold a wire and an instance of one name.
proc clock_cell {master_name name x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create [block] ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
    $inst setPlacementStatus PLACED
    lappend ::clock_cells $inst
    lappend ::clock_nets $net
    return $inst
}

proc cell_output {inst} {
    return [[$inst findITerm X] getNet]
}

# Buffers along the L-shaped way from one point to another, one at
# least every trunk_spacing microns and the last at the far point. The
# horizontal leg comes first unless asked otherwise. Returns that last
# buffer.
proc buffer_line {net from to master_name prefix {first horizontal}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set run [expr {abs($x1 - $x0)}]
    set drop [expr {abs($y1 - $y0)}]
    set length [expr {$run + $drop}]
    set count [expr {max(1, int(ceil($length / $::trunk_spacing - 1e-6)))}]
    set step_x [expr {$x1 > $x0 ? 1 : -1}]
    set step_y [expr {$y1 > $y0 ? 1 : -1}]
    for {set k 1} {$k <= $count} {incr k} {
        set along [expr {$length * $k / $count}]
        if {$first eq "horizontal"} {
            set x [expr {$x0 + $step_x * min($along, $run)}]
            set y [expr {$y0 + $step_y * max(0.0, $along - $run)}]
        } else {
            set x [expr {$x0 + $step_x * max(0.0, $along - $drop)}]
            set y [expr {$y0 + $step_y * min($along, $drop)}]
        }
        set inst [clock_cell $master_name ${prefix}_$k $x $y]
        [$inst findITerm A] connect $net
        set net [cell_output $inst]
    }
    return $inst
}

# A balanced fork from a point to targets on one band: the targets are
# halved by x, each half is reached at the mean x of its members, and so
# on down to single targets, so that mirrored branches have equal
# length. Returns {target buffer ...} with the buffer that ends at each.
proc balanced_fork {net from targets prefix} {
    if {[llength $targets] == 1} {
        set target [lindex $targets 0]
        set last [buffer_line $net $from [lrange $target 1 2] $::leaf_master $prefix]
        return [list [lindex $target 0] $last]
    }
    set sorted [lsort -real -index 1 $targets]
    set half [expr {[llength $sorted] / 2}]
    set ends {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] side {w e} {
        set x [expr {[tcl::mathop::+ {*}[lmap target $part {lindex $target 1}]] / [llength $part]}]
        set y [lindex $part 0 2]
        if {[llength $part] == 1} {
            lappend ends {*}[balanced_fork $net $from $part $prefix$side]
            continue
        }
        set fork [buffer_line $net $from [list $x $y] $::trunk_master $prefix$side]
        lappend ends {*}[balanced_fork [cell_output $fork] [list $x $y] $part $prefix$side]
    }
    return $ends
}

# ==================================================================
# Trunk, forks and taps of one clock
# ==================================================================
# The clock runs from its west pin along the north band to the middle
# of its partition pins, and forks from there to each pin. The top's
# own sinks hang on taps: in the north band on the buffer that ends at
# each partition pin, behind padding, and in the south band on a second
# fork that reaches the band down the channels. The tree builder then
# builds the leaves below each tap.
set part_box [[[block] findInst u_part0] getBBox]
set core [[block] getCoreArea]
# The trunks run a third and two thirds of the way up the free band
# below the counter memory's halo, clear of the partition pins' access
# wires along the partitions' edge, which took the rows just above it
# and pushed the forks' Metal5 runs down to Metal3.
set memory [lindex [insts_of_master $counter_master] 0]
set band_floor [expr {[um [$part_box yMax]] + 1.5 * $row_height}]
set band_free [expr {[um [[$memory getBBox] yMin]] - $part_macro_halo - $band_floor}]
set core_row [expr {$band_floor + max(0.0, $band_free / 3)}]
set ring_row [expr {$band_floor + max(0.0, 2 * $band_free / 3)}]
set south_row [expr {[um [$core yMin]] + ($top_south_rows - 2.5) * $row_height}]
set partitions [lsort [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] getName] eq "shp_part" ? [$inst getName] : [continue]}}]]

proc build_clock {clock_name port_name pin_name row_y} {
    set net [port_net $port_name]
    set ::dead_nets {}
    foreach {iterm parity} [port_sinks $net] {
        if {$parity} {
            error "[[$iterm getInst] getName] takes $port_name inverted"
        }
        $iterm disconnect
        $iterm connect $net
    }
    foreach dead $::dead_nets {
        odb::dbNet_destroy $dead
    }
    set ::dead_nets {}
    $net setSigType CLOCK

    # Partition pins and the top's own sinks
    set pins {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getName] eq "shp_part"} {
            lappend pins [list [$iterm getInst] [iterm_x $iterm] $row_y]
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength $pins] != [llength $::partitions]} {
        error "$port_name reaches [llength $pins] partition pins"
    }

    # Trunk
    set bterm [[block] findBTerm $port_name]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set entry [clock_cell $::trunk_master ${clock_name}_entry [expr {[um [$port_box xMax]] + 2.0}] $port_y]
    [$entry findITerm A] connect $net
    set middle [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    set root [buffer_line [cell_output $entry] [list [um [$port_box xMax]] $port_y] \
                  [list $middle $row_y] $::trunk_master ${clock_name}_trunk vertical]
    set feed [[$root findITerm A] getNet]

    # Fork to the partition pins, each ended by a leaf buffer
    set leaves [balanced_fork [cell_output $root] [list $middle $row_y] $pins ${clock_name}_fork_]
    foreach {part leaf} $leaves {
        set iterm [$part findITerm $pin_name]
        $iterm disconnect
        $iterm connect [cell_output $leaf]
        mark_group $leaf $clock_name partition [$part getName]
    }

    # Taps: a north one beside each leaf buffer, on the same net, and a
    # south one at the end of a second fork below each partition
    set ys [lmap iterm $sinks {um [lindex [pin_location $iterm] 1]}]
    set south {}
    set north {}
    foreach iterm $sinks y $ys {
        if {$y < [um [$::part_box yMin]]} {
            lappend south $iterm
        } else {
            lappend north $iterm
        }
    }
    set taps {}
    foreach {part leaf} $leaves {
        set x [iterm_x [$part findITerm $pin_name]]
        lappend taps [list north [$part getName] $x $leaf]
    }
    if {[llength $south] > 0} {
        set south_root [clock_cell $::trunk_master ${clock_name}_south $middle $row_y]
        [$south_root findITerm A] connect $feed
        set targets [lmap tap $taps {list [lindex $tap 1] [lindex $tap 2] $::south_row}]
        foreach {part leaf} [balanced_fork [cell_output $south_root] [list $middle $row_y] $targets ${clock_name}_south_] {
            lappend taps [list south $part [lindex [lsearch -inline -index 1 $taps $part] 2] $leaf]
        }
    }

    # Sinks go to the nearest tap of their band. The counter memory at
    # the middle of the north edge gets a tap of its own on the trunk's
    # end beside it, so that its clock pin is balanced by pads like the
    # other groups and no fork net runs out to it.
    set groups [dict create]
    set memories {}
    foreach iterm $sinks y $ys {
        if {[[[$iterm getInst] getMaster] getName] in $::sram_masters} {
            lappend memories $iterm
            continue
        }
        set band [expr {$y < [um [$::part_box yMin]] ? "south" : "north"}]
        set best ""
        foreach tap $taps {
            lassign $tap tap_band part x
            if {$tap_band ne $band} {
                continue
            }
            set distance [expr {abs([iterm_x $iterm] - $x)}]
            if {$best eq "" || $distance < $best_distance} {
                set best "$tap_band $part"
                set best_distance $distance
            }
        }
        dict lappend groups $best $iterm
    }

    # Each group hangs on a tap buffer of its own: beside the leaf
    # buffer in the north band, and the fork's last buffer in the south.
    # Pads in front of a leaf or a tap then move its group alone.
    set tap_nets {}
    foreach tap $taps {
        lassign $tap band part x leaf
        if {![dict exists $groups "$band $part"]} {
            continue
        }
        if {$band eq "north"} {
            set location [pin_location [$leaf findITerm X]]
            set tap_cell [clock_cell $::leaf_master ${clock_name}_tap_$part \
                              [um [lindex $location 0]] [expr {[um [lindex $location 1]] + 2 * $::row_height}]]
            [$tap_cell findITerm A] connect [[$leaf findITerm A] getNet]
        } else {
            set tap_cell $leaf
        }
        foreach iterm [dict get $groups "$band $part"] {
            $iterm disconnect
            $iterm connect [cell_output $tap_cell]
        }
        lappend tap_nets [[cell_output $tap_cell] getName]
        mark_group $tap_cell $clock_name $band $part
        puts [format "%s tap %-5s %-8s %5d sinks" $clock_name $band $part \
                  [llength [dict get $groups "$band $part"]]]
    }
    foreach iterm $memories {
        set x [iterm_x $iterm]
        set name [[$iterm getInst] getName]
        regsub -all {[^A-Za-z0-9_]} ${clock_name}_tap_$name _ tap_name
        set pin_y [um [[$iterm getBBox] yMin]]
        set tap_cell [clock_cell $::leaf_master $tap_name $x [expr {$pin_y - $::part_macro_halo - $::row_height}]]
        [$tap_cell findITerm A] connect [cell_output $root]
        $iterm disconnect
        $iterm connect [cell_output $tap_cell]
        mark_group $tap_cell $clock_name sram $name
        puts [format "%s tap sram  %s" $clock_name $name]
    }
    return $tap_nets
}

# The PTP clock reaches only the time-of-day capture at the west end.
# It gets an entry buffer at its pin like the others, and the tree
# builder builds the rest.
set ptp_net [port_net clk_ptp]
set ptp_box [[lindex [[[block] findBTerm clk_ptp] getBPins] 0] getBBox]
set ptp_entry [clock_cell $trunk_master clk_ptp_entry [expr {[um [$ptp_box xMax]] + 2.0}] \
                   [um [expr {([$ptp_box yMin] + [$ptp_box yMax]) / 2}]]]
set ptp_sinks [lmap iterm [$ptp_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $ptp_sinks {
    $iterm disconnect
    $iterm connect [cell_output $ptp_entry]
}
[$ptp_entry findITerm A] connect $ptp_net
$ptp_net setSigType CLOCK

set core_taps [build_clock clk_core clk_core clk_core $core_row]
set ring_taps [build_clock clk_ring clk_ring clk_ring $ring_row]
puts "clock cells placed by script: [llength $clock_cells]"

# The script's cells go to legal sites near their places, and stay
# there.
detailed_placement
foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
}

# ==================================================================
# Leaves below the taps
# ==================================================================
set leaf_skew 0.08
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $core_taps $ring_taps [[cell_output $ptp_entry] getName]] \
    -sink_clustering_size $clock_leaf_size -max_skew $leaf_skew \
    -max_sink_slew $clock_sink_slew -apply_ndr none

# ==================================================================
# Clock rule
# ==================================================================
# Every clock net takes twice the minimum width and spacing, before the
# balance, since the wider wires are faster. The nets above the leaves
# are kept on Metal4 to TopMetal1 at global route.
require_file $clock_rule_file "clock routing rule"
source $clock_rule_file
set ruled 0
foreach {net leaf} [clock_net_levels] {
    assign_ndr -ndr $clock_rule -net [$net getName]
    incr ruled
}
puts "clock rule: $clock_rule on $ruled nets"

# ==================================================================
# Balance
# ==================================================================
# Every group of sinks should see the clock when the registers behind
# the partition pins do. The earlier groups get pads of small buffers
# in front of their leaf or tap buffer, a few rounds, until each is
# within the tolerance of the latest. The detailed route stage tunes
# them again on the extracted wires.
read_func_sdc_propagated
set pad_count 0
foreach {clock_name pin_name} {clk_core clk_core clk_ring clk_ring} {
    incr pad_count [balance_clock $clock_name $pin_name 8 {estimate_parasitics -placement}]
    report_groups $clock_name $pin_name
}
puts "clock pads: $pad_count $pad_master"

# The trunks, pads and leaves are kept from the repairs, which would
# undo the balance.
foreach {net leaf} [clock_net_levels] {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [tree_cell_output [$iterm getInst]] ne ""} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# ==================================================================
# Repair behind the tree
# ==================================================================
read_func_sdc_propagated
add_sram_hold_margin $sram_hold_margin
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
set area_before [cell_area]

# Hold into the counter memory is padded on the short branches, at the
# first pin of each short path that has the setup slack for it, with
# 0.4 ns kept for routing, which took 0.3 ns from a pin padded with less.
# Repair would pad at the memory's own pins, which the increment path
# shares, and that path cannot give up the memory's 1.1 ns of hold.
set hold_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_1 0.08}
set setup_guard 0.4
set memory_pins {}
foreach master $sram_masters {
    foreach inst [insts_of_master $master] {
        lappend memory_pins {*}[get_pins -quiet [$inst getName]/A_*]
    }
}
for {set round 1} {$round <= 16 && [llength $memory_pins] > 0} {incr round} {
    estimate_parasitics -placement
    set padded [dict create]
    foreach path [find_timing_paths -path_delay min -to $memory_pins -group_path_count 1000 \
                      -slack_max $hold_margin -sort_by_slack] {
        set need [expr {$hold_margin - [get_property $path slack]}]
        set end [get_full_name [get_property $path endpoint]]
        foreach point [lrange [get_property $path points] 1 end] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {$name eq $end} {
                break
            }
            if {[dict exists $padded $name]} {
                break
            }
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set setup [get_property $pin slack_max]
            set left $need
            set spent 0.0
            foreach {master delay} $hold_cells {
                while {$delay <= $left + 0.02 && $setup > $spent + $delay + $setup_guard} {
                    insert_buffer -load_pins [list $pin] -buffer_cell $master \
                        -buffer_name hold -net_name hold_net
                    dict lappend padded $name $master
                    set left [expr {$left - $delay}]
                    set spent [expr {$spent + $delay}]
                }
            }
            if {[dict exists $padded $name]} {
                break
            }
        }
    }
    puts "memory hold, round $round: [dict size $padded] short branches padded"
    if {[dict size $padded] == 0} {
        break
    }
    detailed_placement
}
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
foreach {clock_name pin_name} {clk_core clk_core clk_ring clk_ring} {
    report_groups $clock_name $pin_name
}
report_cell_counts
report_utilization cts
puts [format "hold repair: %.0f um2, %.2f %% of cell area" \
          $hold_area [expr {100 * $hold_area / [cell_area]}]]
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_latency -digits 3 > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 7_cts
