# ------------------------------------------------------------------
# global_place.tcl  First global placement of the top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level top
read_views slow
load_stage 3_scan
read_func_sdc
read_wire_rc
set_routing_layers -signal $top_min_layer-$top_max_layer
set core [[block] getCoreArea]
set parts {}
foreach index {0 1 2 3} {
    lappend parts [[block] findInst u_part$index]
}
set part_box [[lindex $parts 0] getBBox]

# ==================================================================
# Time bus register
# ==================================================================
# The time bus leaves one register for all four partitions. It stands
# in the north band at the middle of the partitions' time pins, beside
# the counter memory, so no partition is more than half the strip
# away. Left to the placer, it goes to the west end with the capture.
set targets {}
set pin_sum 0.0
set pin_count 0
foreach inst $parts {
    foreach iterm [$inst getITerms] {
        if {![string match time_ns* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_sum [expr {$pin_sum + [iterm_x $iterm]}]
        incr pin_count
        foreach driver [[$iterm getNet] getITerms] {
            set register [$driver getInst]
            if {[$driver isOutputSignal] && [is_flop_master [$register getMaster]]
                && $register ni $targets} {
                lappend targets $register 0.0
            }
        }
    }
}
if {[llength $targets] == 0} {
    error "no register drives the partitions' time pins"
}
set centre [expr {$pin_sum / $pin_count}]
set counter [lindex [insts_of_master $counter_master] 0]
set keep_xl [expr {[um [[$counter getBBox] xMin]] - $part_macro_halo}]
set keep_xh [expr {[um [[$counter getBBox] xMax]] + $part_macro_halo}]
if {$centre > $keep_xl && $centre < $keep_xh} {
    if {$centre >= ($keep_xl + $keep_xh) / 2} {
        set centre [expr {$keep_xh + $time_block_offset}]
    } else {
        set centre [expr {$keep_xl - $time_block_offset}]
    }
}
set row_ys {}
set north_floor [expr {[um [$part_box yMax]] + 1.5 * $row_height}]
for {set y $north_floor} {$y < [um [$core yMax]]} {set y [expr {$y + $row_height}]} {
    lappend row_ys $y
}
set registers {}
foreach {register unused} $targets {
    lappend registers $register $centre
}
place_in_rows $registers $row_ys
puts [format "time bus: %d registers placed at x = %.1f um" [expr {[llength $targets] / 2}] $centre]

# ==================================================================
# Counter read register
# ==================================================================
# The counter memory's read data is registered at once, under its pins,
# in the rows between the memory's halo and the partitions. The read
# path takes most of the cycle in the memory itself.
set targets {}
foreach iterm [$counter getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
    }
    foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"
            && [is_flop_master [$register getMaster]] && [$register getPlacementStatus] ne "FIRM"} {
            lappend targets $register [iterm_x $iterm]
        }
    }
}
set row_ys {}
set below [expr {[um [[$counter getBBox] yMin]] - $part_macro_halo - 0.5 * $row_height}]
for {set y $below} {$y > $north_floor} {set y [expr {$y - $row_height}]} {
    lappend row_ys $y
}
place_in_rows $targets $row_ys
puts "counter read register: [expr {[llength $targets] / 2}] flops placed under the memory's pins"

# ==================================================================
# MAC registers
# ==================================================================
# The registers whose D comes from a mac_ port or whose Q drives one,
# possibly through buffers, stand in the south band under their pins.
proc mac_port_x {net direction} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match mac_* [$bterm getName]]} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[tree_cell_output $inst] eq "" || [$inst findITerm GCLK] ne "NULL"} {
                continue
            }
            if {$direction eq "out" && [$iterm isInputSignal]} {
                set next [[tree_cell_output $inst] getNet]
            } elseif {$direction eq "in" && [$iterm isOutputSignal]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set registers {}
foreach inst [[block] getInsts] {
    if {![is_flop_master [$inst getMaster]] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set x [mac_port_x [[$inst findITerm D] getNet] in]
    if {$x eq ""} {
        set x [mac_port_x [[$inst findITerm Q] getNet] out]
    }
    if {$x ne ""} {
        lappend registers $inst $x
    }
}
# The per-partition done registers drive the partitions' done pins on
# their south edges. Left to the placer they went to the north band, and
# the done bus crossed the middle channel twice and overflowed it.
proc done_pin_x {net} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "shp_part" && [string match done_* [[$iterm getMTerm] getName]]} {
                return [iterm_x $iterm]
            }
            if {[$iterm isInputSignal] && [tree_cell_output $inst] ne "" && [$inst findITerm GCLK] eq "NULL"} {
                set next [[tree_cell_output $inst] getNet]
            }
        }
        set net $next
    }
    return ""
}

set done_registers 0
foreach inst [[block] getInsts] {
    if {![is_flop_master [$inst getMaster]] || [$inst getPlacementStatus] eq "FIRM"
        || [lsearch -exact $registers $inst] >= 0} {
        continue
    }
    set x [done_pin_x [[$inst findITerm Q] getNet]]
    if {$x ne ""} {
        lappend registers $inst $x
        incr done_registers
    }
}
puts "south band: $done_registers done registers placed under the partitions' done pins"

set row_ys {}
for {set k 0} {$k < $top_south_rows - 1} {incr k} {
    lappend row_ys [expr {[um [$core yMin]] + ($k + 0.5) * $row_height}]
}
place_in_rows $registers $row_ys
puts "south band: [expr {[llength $registers] / 2}] MAC registers placed under their pins"

# ==================================================================
# Global placement
# ==================================================================
global_placement -timing_driven -density $place_density
report_utilization global_place

save_stage 4_gplace
