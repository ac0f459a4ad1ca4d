# ------------------------------------------------------------------
# clock_balance.tcl  Top clock groups and the pads that balance them
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================
set pad_master    sg13g2_buf_1
set pad_tolerance 0.04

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
