# ------------------------------------------------------------------
# clock_balance.tcl  Top clock groups and the pads that balance them
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
set pad_master    sg13g2_buf_1
set pad_tolerance 0.04
# Rounds of the balance on routed wires in each routing stage; a round
# that adds no pad ends them.
set route_balance_rounds 4

# ==================================================================
# Groups
# ==================================================================
# The clock tree stage marks the cell in front of each group with a
# property: the leaf buffer of a partition pin, the tap of a group of
# the top's own sinks, or the tap of an SRAM.
proc mark_group {inst clock_name band part} {
    odb::dbStringProperty_create $inst clock_group "$clock_name $band $part"
}

proc clock_groups {clock_name} {
    set groups {}
    foreach inst [[block] getInsts] {
        set property [odb::dbStringProperty_find $inst clock_group]
        if {$property eq "NULL"} {
            continue
        }
        lassign [$property getValue] clock band part
        if {$clock eq $clock_name} {
            lappend groups [list $band $part $inst]
        }
    }
    return [lsort -index 1 [lsort -index 0 $groups]]
}

# ==================================================================
# Partition clock latency
# ==================================================================
# A partition pin stands for the registers behind it. Its timing view
# gives their latency as a table over the pin's slew (the clock tree
# path arc of the pin), read here straight from the view of a corner.
proc view_latency {pin_name corner slew} {
    set path [file join $::part_views shp_part_$::cell_corner($corner).lib]
    require_file $path "partition timing view"
    set handle [open $path]
    set whole [read $handle]
    close $handle
    set start [string first "pin(\"$pin_name\")" $whole]
    if {$start < 0} {
        error "$path has no pin $pin_name"
    }
    set text [string range $whole $start end]
    if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
              $text -> template values]} {
        error "$path has no clock tree path on $pin_name"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $whole -> index]} {
        error "$path has no template $template"
    }
    set slews [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $values] ,]
    set last [expr {[llength $slews] - 2}]
    for {set k 0} {$k < $last && $slew > [lindex $slews $k+1]} {incr k} {}
    lassign [lrange $slews $k $k+1] x0 x1
    lassign [lrange $delays $k $k+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# ==================================================================
# Arrivals
# ==================================================================
# Whether a tap's tree reaches a clock pin, walked back through the
# tree builder's buffers.
proc tap_reaches {tap iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {$driver eq $tap} {
            return 1
        }
        if {[$driver findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Late arrival of each group at the slow corner: a partition pin with
# its view's latency, a tap as the mean over its sinks. Returns
# {band part inst arrival} items.
proc group_arrivals {clock_name pin_name} {
    set arrivals {}
    set sinks {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
        set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL"} {
            lappend sinks $pin [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        }
    }
    foreach group [clock_groups $clock_name] {
        lassign $group band part inst
        if {$band eq "partition"} {
            set pin [get_pins $part/$pin_name]
            set arrival [get_property $pin arrival_max_rise]
            lappend arrivals [list $band $part $inst \
                                  [expr {$arrival + [view_latency $pin_name slow [get_property $pin slew_max_rise]]}]]
            continue
        }
        set sum 0.0
        set count 0
        foreach {pin iterm} $sinks {
            if {$iterm ne "NULL" && [tap_reaches $inst $iterm]} {
                set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        lappend arrivals [list $band $part $inst [expr {$sum / $count}]]
    }
    return $arrivals
}

proc report_groups {clock_name pin_name} {
    foreach item [group_arrivals $clock_name $pin_name] {
        lassign $item band part inst arrival
        puts [format "%s %-9s %-28s %.3f ns" $clock_name $band $part $arrival]
    }
}

# ==================================================================
# Pads
# ==================================================================
# A pad whose input hangs on a trunk gets an antenna diode beside it.
# A pad's 1x gate can be the only gate at the end of 0.9 mm of trunk.
# In two builds of the partition synthesized at high effort, a fork that
# drove such pads (clk_ring_fork_e_2_out, then clk_core_south_w_4_out)
# lay on 1.8 mm of Metal3 each time the detailed router had cured an
# antenna violation on one net, and eight rounds of the clock rule's
# mend left it there. A third build left clk_core_fork_e_2_out so too;
# its log was not kept. With the diodes no trunk left its layers.
proc add_pad_diode {pad} {
    set net [[$pad findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $::pad_master} {
        return
    }
    set diode [odb::dbInst_create [block] [[ord::get_db] findMaster $::antenna_cell] \
                   "antenna_[$pad getName]_A"]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation [[$pad getBBox] xMin] [[$pad getBBox] yMin]
    $diode setPlacementStatus PLACED
    incr ::pad_diodes
}

proc add_pads {clock_name inst count} {
    set location [pin_location [$inst findITerm A]]
    set x [um [lindex $location 0]]
    set y [um [lindex $location 1]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set touched {}
    for {set k 0} {$k < $count} {incr k} {
        set net [[$inst findITerm A] getNet]
        lappend touched $net [$net isDoNotTouch]
        $net setDoNotTouch 0
        set made [insert_buffer -load_pins [list [get_pins [$inst getName]/A]] -buffer_cell $::pad_master \
                      -location [list $x $y] -buffer_name ${clock_name}_pad -net_name ${clock_name}_pad_out]
        set pad [[block] findInst [get_full_name $made]]
        set output [[$pad findITerm X] getNet]
        add_pad_diode $pad
        lappend ::padded_nets [$net getName] [$output getName]
        assign_ndr -ndr $::clock_rule -net [$output getName]
        $pad setDoNotTouch 1
        lappend touched $output 1
        incr ::pads_added
    }
    foreach {net flag} $touched {
        $net setDoNotTouch $flag
    }
    $inst setDoNotTouch $kept
}

# Pads the earlier groups towards the latest of the first round, in
# rounds that each run the given command to estimate the wires first.
# The aim stays put, since pads also slow the groups beside them a
# little. A pad's delay is taken from the last round's gain, so a round
# rarely overshoots. Returns the number of pads added.
proc balance_clock {clock_name pin_name rounds estimate {pad_delay 0.11}} {
    set ::pads_added 0
    set before {}
    for {set round 1} {$round <= $rounds} {incr round} {
        eval $estimate
        set arrivals [group_arrivals $clock_name $pin_name]
        set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 3}]]
        set earliest [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 3}]]
        if {$round == 1} {
            set aim $latest
        }
        set gain 0.0
        set added 0
        foreach item $arrivals {
            lassign $item band part inst arrival
            if {[dict exists $before "$band $part"]} {
                lassign [dict get $before "$band $part"] was count
                set gain [expr {$gain + $arrival - $was}]
                incr added $count
            }
        }
        if {$added > 0 && $gain > 0} {
            set pad_delay [expr {$gain / $added}]
        }
        puts [format "%s balance, round %d: groups from %.3f to %.3f ns, pad %.3f ns" \
                  $clock_name $round $earliest $latest $pad_delay]
        if {$aim - $earliest <= $::pad_tolerance} {
            break
        }
        set before [dict create]
        foreach item $arrivals {
            lassign $item band part inst arrival
            set count [expr {int(($aim - $arrival) / $pad_delay + 0.25)}]
            if {$count > 0} {
                add_pads $clock_name $inst $count
                dict set before "$band $part" [list $arrival $count]
            }
        }
        if {[dict size $before] == 0} {
            break
        }
        detailed_placement
    }
    return $::pads_added
}

# ==================================================================
# Clock trunks
# ==================================================================
# Every clock net that reaches no register or SRAM clock pin, those
# into the partition pins included, is a trunk net and keeps to the
# clock layers.
proc clock_trunk_net_names {} {
    set names {}
    foreach {net leaf} [clock_net_levels] {
        set reaches_register 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([is_flop_master $master] || [$master getName] in $::sram_masters)} {
                set reaches_register 1
            }
        }
        if {!$reaches_register} {
            lappend names [$net getName]
        }
    }
    return $names
}

# ==================================================================
# Routing and the balance on routed wires
# ==================================================================
# Filler cells only, and before the wires: the kit's decap cells break
# a Metal1 rule. A clock net above the leaves that the router leaves
# narrow or off its layers beyond its pins' reach is routed again with
# the faulty pieces blocked (the partition's obstruction rounds), and so
# is a net that still breaks the antenna ratio, with a diode in room
# made by taking the fill out. The calling stage sets clock_layers and
# violations_file.
proc route_top {} {
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    file delete -force $::violations_file
    detailed_route -output_drc $::violations_file -verbose 1

    mend_clock_rule $::clock_layers $::pin_access_reach $::clock_reroutes $::violations_file

    for {set round 1} {$round <= 2} {incr round} {
        set antenna_nets [check_antennas]
        puts "antennas, round $round: $antenna_nets nets over the ratio"
        if {$antenna_nets == 0} {
            break
        }
        remove_fillers
        repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
        filler_placement $::fill_cells
        global_connect
        detailed_route -output_drc $::violations_file -verbose 0
    }
}

proc extract_routes {spef_name} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef [stage_file $spef_name]
    read_spef [stage_file $spef_name]
}

# Pads in front of a group's cell, nearest first: the chain of pad
# cells that add_pads put between the cell and the tree.
proc group_pads {clock_name inst} {
    set pads {}
    set current $inst
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [[$current findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {![string match ${clock_name}_pad* [$cell getName]] \
                || [[$cell getMaster] getName] ne $::pad_master} {
            break
        }
        lappend pads $cell
        set current $cell
    }
    return $pads
}

# Takes out the pad nearest to a group's cell: the cell's input joins
# the pad's input net, and the pad and its output net go.
proc remove_pad {clock_name inst} {
    set pads [group_pads $clock_name $inst]
    if {[llength $pads] == 0} {
        return 0
    }
    set pad [lindex $pads 0]
    set load [$inst findITerm A]
    set output [$load getNet]
    set input [[$pad findITerm A] getNet]
    set kept [$inst isDoNotTouch]
    set input_kept [$input isDoNotTouch]
    $inst setDoNotTouch 0
    $pad setDoNotTouch 0
    $output setDoNotTouch 0
    $input setDoNotTouch 0
    foreach net [list $output $input] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    $load disconnect
    set diode [[block] findInst "antenna_[$pad getName]_A"]
    if {$diode ne "NULL"} {
        odb::dbInst_destroy $diode
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    $load connect $input
    $input setDoNotTouch $input_kept
    $inst setDoNotTouch $kept
    lappend ::padded_nets [$input getName]
    incr ::pads_removed
    return 1
}

# One round of the balance on extracted wires, both ways. The aim of a
# clock is set in the stage's first round: the median group, or later
# where a group cannot come that early with all its pads taken out.
# Each round then pads the groups that are early by more than the
# tolerance and takes pads out of those that are late, each by the
# nearest whole number of pads, so the rounds
# hold the aim instead of following the latest group upwards. The fill
# is out and the global route open; the nets that the changes cut lose
# their wires, and the caller closes the global route and routes again.
# Returns the number of pads added and taken out.
proc pad_routed_groups {} {
    remove_fillers
    global_route -start_incremental
    set ::padded_nets {}
    set ::pads_added 0
    set ::pads_removed 0
    set pad_delay 0.11
    foreach {clock_name pin_name} {clk_core clk_core clk_ring clk_ring} {
        set arrivals [group_arrivals $clock_name $pin_name]
        set times [lsort -real [lmap item $arrivals {lindex $item 3}]]
        if {![info exists ::balance_aim($clock_name)]} {
            set aim [lindex $times [expr {[llength $times] / 2}]]
            foreach item $arrivals {
                lassign $item band part inst arrival
                set floor [expr {$arrival - $pad_delay * [llength [group_pads $clock_name $inst]]}]
                set aim [expr {max($aim, $floor)}]
            }
            set ::balance_aim($clock_name) $aim
        }
        set aim $::balance_aim($clock_name)
        puts [format "%s balance on routes: groups from %.3f to %.3f ns, aim %.3f ns" \
                  $clock_name [lindex $times 0] [lindex $times end] $aim]
        foreach item $arrivals {
            lassign $item band part inst arrival
            if {$arrival < $aim - $::pad_tolerance} {
                set count [expr {int(($aim - $arrival) / $pad_delay + 0.5)}]
                if {$count > 0} {
                    add_pads $clock_name $inst $count
                }
            } elseif {$arrival > $aim + $::pad_tolerance} {
                set count [expr {int(($arrival - $aim) / $pad_delay + 0.5)}]
                for {set k 0} {$k < $count} {incr k} {
                    if {![remove_pad $clock_name $inst]} {
                        break
                    }
                }
            }
        }
    }
    if {$::pads_added > 0} {
        detailed_placement
    }
    foreach name [lsort -unique $::padded_nets] {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "clock balance on routes: $::pads_added pads added, $::pads_removed taken out"
    return [expr {$::pads_added + $::pads_removed}]
}
