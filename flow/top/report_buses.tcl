# ------------------------------------------------------------------
# report_buses.tcl  Bus and clock distances on the routed top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level top
set def_file    [setting_from_env BUS_DEF [stage_file final.def]]
set report_name [setting_from_env BUS_REPORT [report_file buses.txt]]

foreach lef [lef_files] {
    require_file $lef "LEF view"
    read_lef $lef
}
require_file $def_file "routed layout"
read_def $def_file

# ==================================================================
# Points
# ==================================================================
# Each point is the mean of the centres of the shapes that it is
# given, in um.
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean_point {points what} {
    if {[llength $points] == 0} {
        error "no shapes found for $what"
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc top_pins {pattern} {
    set points {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend points [box_centre [$bterm getBBox]]
        }
    }
    return [mean_point $points "top pins $pattern"]
}

proc instance_pins {instance pattern} {
    set points {}
    foreach iterm [[[block] findInst $instance] getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            lappend points [box_centre [$iterm getBBox]]
        }
    }
    return [mean_point $points "$instance pins $pattern"]
}

# Cells whose names match a regular expression, as the netlist writes
# them (bus bits as \[k\])
proc cells {expression} {
    set points {}
    foreach inst [[block] getInsts] {
        if {[regexp -- $expression [$inst getName]]} {
            lappend points [box_centre [$inst getBBox]]
        }
    }
    return [mean_point $points "cells $expression"]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# ==================================================================
# Clock path
# ==================================================================
# Walks from a sink pin back to the top's clock pin through the tree
# cells, adding the Manhattan length of each driver-to-sink hop.
proc clock_path_length {iterm} {
    set length 0.0
    set hops 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock path breaks at [$iterm getName]"
        }
        set sink_point [box_centre [$iterm getBBox]]
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set length [expr {$length + [distance $sink_point [box_centre [$bterm getBBox]]]}]
                return [list [um $length] $hops]
            }
        }
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "no driver on net [$net getName]"
        }
        set length [expr {$length + [distance $sink_point [box_centre [$driver getBBox]]]}]
        incr hops
        set inputs {}
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
                && [[$candidate getNet] getSigType] eq "CLOCK"} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            error "clock cell [[$driver getInst] getName] has [llength $inputs] clock inputs"
        }
        set iterm [lindex $inputs 0]
    }
}

# ==================================================================
# Report
# ==================================================================
set out [open $report_name w]
puts $out [format "%-44s %10s" "Path" "um"]

set partitions {u_part0 u_part1 u_part2 u_part3}

# One line for each register-to-register hop of a bus, and its sum
proc report_chain {out name points} {
    set total 0.0
    set hops {}
    for {set i 1} {$i < [llength $points]} {incr i} {
        set length [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
        set total [expr {$total + $length}]
        lappend hops [format %0.0f $length]
    }
    puts $out [format "%-44s %10.0f   hops %s" $name $total [join $hops " + "]]
}

# Time of day: pins, capture, holding register, core register, bus
# register, partition pins
set time_chain [list [top_pins "tod_ns*"] [cells {^u_time\.tod_sample}] [cells {^u_time\.tod_held}] \
                    [cells {^u_time\.core_time}] [cells {^u_time\.time_ns}]]
foreach part $partitions {
    report_chain $out "time bus to $part" [concat $time_chain [list [instance_pins $part "time_ns*"]]]
}

# Descriptors: pins, input register, steering register, far register
# for partitions 0 and 3, partition pins
set desc_chain [list [top_pins "qm_desc_*"] [cells {^u_desc\.desc_data}]]
foreach part $partitions index {0 1 2 3} {
    set chain [concat $desc_chain [list [cells [format {^u_desc\.steer_data\\?\[%d\\?\]} $index]]]]
    if {$index == 0} {
        lappend chain [cells {^u_desc\.far_data\\?\[0\\?\]}]
    } elseif {$index == 3} {
        lappend chain [cells {^u_desc\.far_data\\?\[1\\?\]}]
    }
    report_chain $out "descriptor bus to $part" [concat $chain [list [instance_pins $part "desc_*"]]]
}

# Grants: partition pins, landing register for partitions 0 and 3,
# channel buffer, output register, pins
foreach part $partitions index {0 1 2 3} {
    set channel [format {^u_grant\.g_channel\\?\[%d\\?\]\.u_channel\.} $index]
    set chain [list [instance_pins $part "grant_*"]]
    if {$index == 0 || $index == 3} {
        lappend chain [cells "${channel}g_far\\.land_"]
    }
    lappend chain [cells "${channel}entry"] [cells {^u_grant\.qm_grant_data}] [top_pins "qm_grant_*"]
    report_chain $out "grant bus from $part" $chain
}

# Transmit done: pins, report register, partition register, partition
# pins
foreach part $partitions index {0 1 2 3} {
    report_chain $out "done bus to $part" \
        [list [top_pins "mac_done_*"] [cells {^u_done\.report_}] \
             [cells [format {^u_done\.part_done_valid\\?\[%d\\?\]} $index]] [instance_pins $part "done_*"]]
}

set clock_pin [top_pins "clk_core"]
foreach part $partitions {
    set sink [[block] findITerm "$part/clk_core"]
    if {$sink eq "NULL"} {
        error "no clock pin on $part"
    }
    lassign [clock_path_length $sink] length hops
    puts $out [format "%-44s %10.0f   %d cells, straight %0.0f um" "clk_core pin to $part clock pin, along tree" \
                   $length $hops [distance $clock_pin [instance_pins $part "clk_core"]]]
}
close $out
puts "report_buses: wrote $report_name"
