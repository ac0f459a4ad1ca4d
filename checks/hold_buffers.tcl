# ------------------------------------------------------------------
# hold_buffers.tcl  Area of hold repair against cell area of a level
# ------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]
start_level [setting_from_env LEVEL part]
set placed_def [setting_from_env CHECK_PLACED_DEF [stage_file 6_place.def]]
require_input $placed_def "placed layout before the clock tree"
read_views slow
read_db [routed_database]

# ==================================================================
# Target
# ==================================================================
set area_limit 0.10

# ==================================================================
# Cells before repair
# ==================================================================
# Hold repair runs behind the clock tree and again at global route, so
# every cell it adds is missing from the placed layout.
set before [dict create]
set handle [open $placed_def]
set inside 0
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set before $name $master
    }
}
close $handle
if {[dict size $before] == 0} {
    abort "no components in $placed_def"
}

# ==================================================================
# Hold buffers
# ==================================================================
# The repair names each cell it inserts hold followed by a number, and
# each cell of its rebuffering rebuffer followed by a number. A delay
# cell of the rebuffering is counted with the hold buffers, since it
# only adds delay. So is a slew buffer of the design repair (load_slew
# followed by a number) that the hold repair has resized into a delay
# cell. Any delay cell added after placement under another name means
# that the naming has changed, and then the count below cannot be
# trusted.
proc area_of {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set added_area 0.0
set added_count 0
set stray {}
set hold_masters [dict create]
set rebuffer_delays 0
set kept 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [area_of $master]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
        continue
    }
    if {[dict exists $before $name]} {
        incr kept
        continue
    }
    set cell [sta::find_liberty_cell [$master getName]]
    set delay_cell [string match *dlygate* [$master getName]]
    if {$delay_cell && [regexp {^(rebuffer|load_slew)[0-9]+$} $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        incr rebuffer_delays
        dict incr hold_masters [$master getName]
        continue
    }
    if {$delay_cell} {
        lappend stray $name
    }
    if {$delay_cell || ($cell ne "NULL" && [$cell is_buffer] && ![string match clk* $name])} {
        set added_area [expr {$added_area + $area}]
        incr added_count
    }
}
if {$cell_area <= 0} {
    abort "no standard cells in [routed_database]"
}
if {$kept == 0} {
    abort "no cell of $placed_def is found in [routed_database]"
}

# ==================================================================
# Report
# ==================================================================
set share [expr {$hold_area / $cell_area}]
puts "hold buffers of $level"
puts [format "  %-44s %7s %11s %8s" cells count "area um2" "share"]
puts [format "  %-44s %7d %11.0f %7.2f%%" "hold repair, and delay cells of rebuffering" $hold_count $hold_area [expr {100 * $share}]]
puts [format "  %-44s %7d" "of them delay cells of rebuffering or resized" $rebuffer_delays]
puts [format "  %-44s %7d %11.0f %7.2f%%" "other buffers and delay cells since placement" \
          $added_count $added_area [expr {100 * $added_area / $cell_area}]]
puts [format "  %-44s %7d" "cells kept from placement" $kept]
puts [format "  %-44s %7s %11.0f" "standard cells, fill aside" "" $cell_area]
dict for {master count} $hold_masters {
    puts [format "    %-42s %7d" $master $count]
}
foreach name [lrange $stray 0 9] {
    fail "delay cell $name was added after placement under a name the check does not know"
}
if {[llength $stray] > 10} {
    fail "[expr {[llength $stray] - 10}] more such delay cells"
}
puts [format "hold_buffers %s: %.0f um2 in %d cells, %.2f %% of %.0f um2 (limit %.0f %%)" \
          $level $hold_area $hold_count [expr {100 * $share}] $cell_area [expr {100 * $area_limit}]]
if {$share >= $area_limit} {
    fail [format "hold buffers take %.2f %% of the cell area" [expr {100 * $share}]]
}
verdict hold_buffers
