# ------------------------------------------------------------------
# place.tcl  ECO logic carried into the routed partition
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level part
read_views_at {slow fast}

set start_db  [setting_from_env ECO_START build/part/final.odb]
set plan_file [setting_from_env ECO_PLAN [stage_file plan.tsv]]
require_file $start_db "start database"
require_file $plan_file "ECO plan"
read_db $start_db
use_lef_cut_resistance
array set start_inst {}
foreach inst [[block] getInsts] {
    set start_inst([$inst getName]) 1
}
read_func_sdc_propagated
read_wire_rc
set_routing_layers -signal $part_min_layer-$part_max_layer \
    -clock $part_clock_min_layer-$part_clock_max_layer

# The global router follows every net that the edits below touch.
remove_fillers
global_route -start_incremental

# ==================================================================
# Plan
# ==================================================================
# endpoint REGISTER PIN NET, gate NAME MASTER, pin NAME PIN NET and
# leaf NET port PORT | inst INSTANCE PIN | tie MASTER
set endpoints {}
set gates {}
array set gate_pins {}
array set leaves {}
set handle [open $plan_file]
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        endpoint { lappend endpoints [lrange $fields 1 3] }
        gate     { lappend gates [lrange $fields 1 2] }
        pin      { lappend gate_pins([lindex $fields 1]) [lrange $fields 2 3] }
        leaf     { set leaves([lindex $fields 1]) [lrange $fields 2 end] }
        default  { error "unread plan line: $line" }
    }
}
close $handle
puts "plan: [llength $endpoints] endpoint pins, [llength $gates] gates, [array size leaves] leaves"

# ==================================================================
# Leaves
# ==================================================================
# A leaf is the net of a port or of a register or SRAM output, found by
# name. A port's own buffer drives the logic behind it, so a port leaf
# takes the buffer's output.
proc found {object what} {
    if {$object eq "NULL" || $object eq ""} {
        error "ECO leaf not found: $what"
    }
    return $object
}

proc port_logic_net {bterm} {
    set net [found [$bterm getNet] "net of port [$bterm getName]"]
    set sinks [$net getITerms]
    if {[llength $sinks] == 1} {
        set inst [[lindex $sinks 0] getInst]
        if {[string match port_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

set eco_prefix eco_
set eco_setup_margin [setting_from_env ECO_SETUP_MARGIN 0.4]
set eco_insts {}
set net_of(none) ""
set tie_count 0
foreach id [array names leaves] {
    set leaf $leaves($id)
    switch -- [lindex $leaf 0] {
        port {
            set bterm [found [[block] findBTerm [lindex $leaf 1]] "port [lindex $leaf 1]"]
            set net_of($id) [port_logic_net $bterm]
        }
        inst {
            set inst [found [[block] findInst [lindex $leaf 1]] "instance [lindex $leaf 1]"]
            set iterm [found [$inst findITerm [lindex $leaf 2]] "pin [lindex $leaf 1]/[lindex $leaf 2]"]
            set net_of($id) [found [$iterm getNet] "net of [lindex $leaf 1]/[lindex $leaf 2]"]
        }
        tie {
            set master [found [[ord::get_db] findMaster [lindex $leaf 1]] "master [lindex $leaf 1]"]
            set inst [odb::dbInst_create [block] $master ${eco_prefix}tie_[incr tie_count]]
            set net [odb::dbNet_create [block] ${eco_prefix}tie_net_$tie_count]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            lappend eco_insts $inst
            set net_of($id) $net
        }
    }
}

# ==================================================================
# New gates
# ==================================================================
# Gate and net names of a new synthesis don't match the database, so
# every gate of the plan becomes an instance of its own under a new name.
set count 0
array set eco_name {}
foreach gate $gates {
    lassign $gate name master_name
    set master [found [[ord::get_db] findMaster $master_name] "master $master_name"]
    set inst [odb::dbInst_create [block] $master ${eco_prefix}g[incr count]]
    set eco_name($name) $inst
    lappend eco_insts $inst
}
set net_count 0
foreach gate $gates {
    set inst $eco_name([lindex $gate 0])
    foreach connection $gate_pins([lindex $gate 0]) {
        lassign $connection pin id
        if {![info exists net_of($id)]} {
            set net_of($id) [odb::dbNet_create [block] ${eco_prefix}n[incr net_count]]
        }
        [found [$inst findITerm $pin] "pin $pin of [$inst getName]"] connect $net_of($id)
    }
}

# ==================================================================
# Endpoints
# ==================================================================
# Each changed register pin leaves its old net for the new cone's output.
set old_nets {}
set touched_nets {}
foreach endpoint $endpoints {
    lassign $endpoint name pin id
    set inst [found [[block] findInst $name] "register $name"]
    set iterm [found [$inst findITerm $pin] "pin $name/$pin"]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        $iterm disconnect
    }
    $iterm connect $net_of($id)
}

# ==================================================================
# Dead logic
# ==================================================================
# A gate whose outputs drive nothing is removed, and its inputs are
# looked at in turn. Registers, SRAMs, clock gates and the clock tree
# stay, whatever they drive.
proc drives_nothing {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
            return 0
        }
    }
    return 1
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
        return 0
    }
    return [expr {![regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}]
}

set removed_names {}
array set destroyed {}
set queue $old_nets
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists destroyed($net)] || ![drives_nothing $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![removable $driver]} {
        if {$driver eq ""} {
            set destroyed($net) 1
            odb::dbNet_destroy $net
        }
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![drives_nothing [$iterm getNet]]} {
            set dead 0
        }
    }
    if {!$dead} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
        } else {
            lappend inputs $pin_net
        }
    }
    lappend removed_names [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            set destroyed($output) 1
            odb::dbNet_destroy $output
        }
    }
    foreach input $inputs {
        if {[lsearch -exact $queue $input] < 0} {
            lappend queue $input
        }
        lappend touched_nets $input
    }
}
set handle [open [report_file eco_removed.txt] w]
puts $handle [join [lsort $removed_names] "\n"]
close $handle
puts "dead logic: [llength $removed_names] cells removed"

# ==================================================================
# Placement
# ==================================================================
# Each new cell starts at the mean place of the cells that it connects
# to, found over a few rounds from the leaves and registers inwards, and
# is then legalized with every other cell locked where it stands.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

array set eco_set {}
foreach inst $eco_insts {
    set eco_set($inst) 1
}

proc neighbour_centre {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set n 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[info exists ::eco_set($other_inst)] && ![info exists ::eco_at($other_inst)]} {
                continue
            }
            lassign [$other_inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr n
        }
    }
    if {$n == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $n)}] [expr {round($sum_y / $n)}]]
}

array set eco_at {}
set pending $eco_insts
for {set round 0} {$round < 50 && [llength $pending] > 0} {incr round} {
    set still {}
    foreach inst $pending {
        set centre [neighbour_centre $inst]
        if {$centre eq ""} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}$centre
        set eco_at($inst) 1
    }
    set pending $still
}
if {[llength $pending] > 0} {
    error "ECO placement: [llength $pending] new cells have no placed neighbour"
}
for {set round 0} {$round < 10} {incr round} {
    foreach inst $eco_insts {
        $inst setLocation {*}[neighbour_centre $inst]
    }
}
foreach inst $eco_insts {
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [[block] getInsts] {
    if {![info exists eco_set($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose

puts "ECO placement: [llength $eco_insts] new cells placed, [llength $locked] cells held"

# ==================================================================
# Local repair
# ==================================================================
# Repair may size, buffer and restructure the new logic and buffer the
# nets of its leaves. Every other cell and net is held by dont_touch,
# which each keeps again afterwards as it was.
set leaf_nets {}
foreach id [array names net_of] {
    if {$net_of($id) ne ""} {
        lappend leaf_nets $net_of($id)
    }
}
array set open_net {}
foreach net $leaf_nets {
    set open_net($net) 1
}
set held_insts {}
foreach inst [[block] getInsts] {
    if {![info exists eco_set($inst)] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [[block] getNets] {
    if {[string match ${eco_prefix}* [$net getName]] || [info exists open_net($net)] || [$net isDoNotTouch]} {
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
}

estimate_parasitics -placement
puts "before repair:"
report_worst_slack -max
repair_design
set hook [setting_from_env ECO_REPAIR_HOOK ""]
if {$hook ne ""} {
    require_file $hook "ECO repair hook"
    source $hook
} else {
    repair_timing -setup -setup_margin $eco_setup_margin
}
detailed_placement
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==================================================================
# Timing estimate
# ==================================================================
proc sta_pin {inst_name pin} {
    return [get_pins [string map {[ \\[ ] \\]} $inst_name]/$pin]
}

proc report_endpoints {endpoints} {
    set worst ""
    foreach endpoint $endpoints {
        lassign $endpoint name pin
        set slack [get_property [sta_pin $name $pin] slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $name/$pin
        }
    }
    puts [format "ECO endpoints: worst setup slack %.3f ns at %s" $worst $worst_pin]
    report_checks -path_delay max -to [sta_pin {*}[lrange [split $worst_pin /] 0 1]]
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_endpoints $endpoints
save_stage 11_eco_place

# ==================================================================
# Global route
# ==================================================================
# The wires of every net whose pins changed are removed, so that the
# router routes it again whole: the leaves' nets, which gained the new
# cells, the registers' pins and the inputs of the removed cells.
set rerouted {}
foreach net [concat $leaf_nets $touched_nets] {
    # Repair may have removed a net with its buffer.
    if {[info exists destroyed($net)] || [catch {$net getName} name] || [info exists seen_net($name)]} {
        continue
    }
    set seen_net($name) 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental
puts "ECO route: wires of [llength $rerouted] existing nets removed for routing"
set handle [open [report_file eco_rerouted_nets.txt] w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_endpoints $endpoints
save_stage 12_eco_grt

# Cells that the ECO added, for the stages after this one
set added {}
foreach inst [[block] getInsts] {
    if {![info exists start_inst([$inst getName])]} {
        lappend added [$inst getName]
    }
}
set handle [open [report_file eco_added.txt] w]
puts $handle [join [lsort $added] "\n"]
close $handle
puts "ECO cells: [llength $added] added, [llength $removed_names] removed"
