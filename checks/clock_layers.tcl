# ------------------------------------------------------------------
# clock_layers.tcl  Layers, rule and width of clock nets above leaves
# ------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]
start_level [setting_from_env LEVEL part]
read_views slow
read_db [routed_database]
read_mode_sdc [mode_sdc $design func]

# Parts of box {xl yl xh yh} left outside every box of covers.
proc box_outside {box covers} {
    set left [list $box]
    foreach cover $covers {
        lassign $cover cxl cyl cxh cyh
        set next {}
        foreach part $left {
            lassign $part xl yl xh yh
            if {$cxh <= $xl || $cxl >= $xh || $cyh <= $yl || $cyl >= $yh} {
                lappend next $part
                continue
            }
            if {$cxl > $xl} { lappend next [list $xl $yl $cxl $yh] }
            if {$cxh < $xh} { lappend next [list $cxh $yl $xh $yh] }
            set mxl [expr {max($xl, $cxl)}]
            set mxh [expr {min($xh, $cxh)}]
            if {$cyl > $yl} { lappend next [list $mxl $yl $mxh $cyl] }
            if {$cyh < $yh} { lappend next [list $mxl $cyh $mxh $yh] }
        }
        set left $next
    }
    return $left
}

# Metal boxes of a via shape on each of its layers, by layer name.
proc via_layer_boxes {shape} {
    set via [$shape getTechVia]
    set origin [$via getBBox]
    set dx [expr {[$shape xMin] - [$origin xMin]}]
    set dy [expr {[$shape yMin] - [$origin yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        lappend boxes [$layer getName] [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                             [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}

# ==================================================================
# Targets
# ==================================================================
# Wires below the allowed layers or narrower than the rule are accepted
# only as pin access: the length of a piece within two rows of a pin of
# the same net. What runs on beyond that reach counts.
if {$level eq "part"} {
    set allowed_layers {Metal4 Metal5}
} else {
    set allowed_layers {Metal4 Metal5 TopMetal1}
}
set rule_factor 2.0
set pin_reach [expr {2 * $row_height}]

# ==================================================================
# Non-default rules
# ==================================================================
# A rule passes when it sets at least twice the technology's minimum
# width and spacing on every allowed layer.
set rule_verdicts [dict create]

proc rule_faults {rule} {
    set faults {}
    foreach layer_name $::allowed_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            lappend faults "no $layer_name width"
            continue
        }
        set width [um [$layer_rule getWidth]]
        set spacing [um [$layer_rule getSpacing]]
        set min_width [um [$layer getWidth]]
        set min_spacing [um [$layer getSpacing]]
        if {$width < $::rule_factor * $min_width - 1e-6} {
            lappend faults [format "%s width %.3f um under %.3f" $layer_name $width [expr {$::rule_factor * $min_width}]]
        }
        if {$spacing < $::rule_factor * $min_spacing - 1e-6} {
            lappend faults [format "%s spacing %.3f um under %.3f" $layer_name $spacing [expr {$::rule_factor * $min_spacing}]]
        }
    }
    return $faults
}

# ==================================================================
# Wires
# ==================================================================
# Length (dbu) of a piece {xl yl xh yh} that lies beyond the reach of
# the pin nearest to it: the piece's length less what of it lies along
# the pin's box grown by reach on each side.
proc beyond_pin_reach {box pins reach} {
    lassign $box xl yl xh yh
    set horizontal [expr {$xh - $xl >= $yh - $yl}]
    set full [expr {$horizontal ? $xh - $xl : $yh - $yl}]
    set best $full
    foreach pin $pins {
        lassign $pin pxl pyl pxh pyh
        set rxl [expr {$pxl - $reach}]
        set ryl [expr {$pyl - $reach}]
        set rxh [expr {$pxh + $reach}]
        set ryh [expr {$pyh + $reach}]
        if {$xh < $rxl || $xl > $rxh || $yh < $ryl || $yl > $ryh} {
            continue
        }
        if {$horizontal} {
            set inside [expr {min($xh, $rxh) - max($xl, $rxl)}]
        } else {
            set inside [expr {min($yh, $ryh) - max($yl, $ryl)}]
        }
        set best [expr {min($best, $full - max(0, $inside))}]
    }
    return $best
}

proc net_pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set network [clock_network [lmap clock [all_clocks] {get_name $clock}]]
set reach [expr {round($pin_reach * [dbu])}]
set length [dict create]
set access [dict create]
set stray [dict create]
set off_nets {}
set narrow_nets {}
set judged 0
set leaves 0
dict for {net_name leaf} [dict get $network nets] {
    if {$leaf} {
        incr leaves
        continue
    }
    incr judged
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        fail "clock net $net_name not found in the database"
        continue
    }

    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        fail "$net_name has no non-default rule"
    } else {
        set rule_name [$rule getName]
        if {![dict exists $rule_verdicts $rule_name]} {
            dict set rule_verdicts $rule_name [rule_faults $rule]
            foreach fault [dict get $rule_verdicts $rule_name] {
                fail "rule $rule_name: $fault"
            }
        }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "$net_name is not routed"
        continue
    }
    set pins [net_pin_boxes $net]
    set off_length 0.0
    set narrow_length 0.0
    set items {}
    set wide_boxes [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            if {[$shape getTechVia] ne "NULL"} {
                foreach {name box} [via_layer_boxes $shape] {
                    dict lappend wide_boxes $name $box
                }
            }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set min_width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set width [um [expr {min([$shape getDX], [$shape getDY])}]]
        set is_wide [expr {$width >= $rule_factor * $min_width - 1e-6}]
        if {$is_wide} {
            dict lappend wide_boxes $layer $box
        }
        lappend items [list $layer $box $is_wide [$shapes isPatch]]
    }
    foreach item $items {
        lassign $item layer box is_wide is_patch
        lassign $box xl yl xh yh
        set size [um [expr {max($xh - $xl, $yh - $yl)}]]
        dict set length $layer [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0.0) + $size}]
        # Only the length beyond the reach of the nearest pin is judged.
        set beyond [um [beyond_pin_reach $box $pins $reach]]
        set near_size [expr {$size - $beyond}]
        if {$near_size > 0} {
            dict set access $layer [expr {([dict exists $access $layer] ? [dict get $access $layer] : 0.0) + $near_size}]
        }
        if {$beyond <= 0} {
            continue
        }
        if {$layer ni $allowed_layers} {
            set off_length [expr {$off_length + $beyond}]
            dict set stray $layer [expr {([dict exists $stray $layer] ? [dict get $stray $layer] : 0.0) + $beyond}]
            continue
        }
        # Patches fill the minimum area where vias land, at any width,
        # and a narrow piece wholly inside the wide pieces and via metal
        # of the same layer adds no narrow metal.
        if {$is_wide || $is_patch} {
            continue
        }
        set covered [expr {[dict exists $wide_boxes $layer]
                           && [llength [box_outside $box [dict get $wide_boxes $layer]]] == 0}]
        if {!$covered} {
            set narrow_length [expr {$narrow_length + $beyond}]
        }
    }
    if {$off_length > 0} {
        lappend off_nets [list $net_name $off_length]
    }
    if {$narrow_length > 0} {
        lappend narrow_nets [list $net_name $narrow_length]
    }
}
if {$judged == 0} {
    abort "no clock net above the leaves"
}

# ==================================================================
# Report
# ==================================================================
puts "clock nets of $level above the leaves: $judged judged, $leaves leaf nets left out"
puts "allowed layers: $allowed_layers, pin access within [format %.2f $pin_reach] um of a pin"
puts [format "  %-10s %12s %12s %12s" layer "wire um" "access um" "stray um"]
foreach layer [lsort [dict keys $length]] {
    puts [format "  %-10s %12.1f %12.1f %12.1f" $layer [dict get $length $layer] \
              [expr {[dict exists $access $layer] ? [dict get $access $layer] : 0.0}] \
              [expr {[dict exists $stray $layer] ? [dict get $stray $layer] : 0.0}]]
}
dict for {rule_name faults} $rule_verdicts {
    puts "rule $rule_name: [expr {[llength $faults] ? [join $faults {, }] : {at least twice the minimum on every allowed layer}}]"
}
foreach item [lrange [lsort -real -decreasing -index 1 $off_nets] 0 9] {
    fail [format "%s has %.2f um of wire off %s away from its pins" [lindex $item 0] [lindex $item 1] [join $allowed_layers /]]
}
if {[llength $off_nets] > 10} {
    fail "[expr {[llength $off_nets] - 10}] more nets off their layers"
}
foreach item [lrange [lsort -real -decreasing -index 1 $narrow_nets] 0 9] {
    fail [format "%s has %.2f um of wire narrower than %.0f times the minimum width" \
              [lindex $item 0] [lindex $item 1] $rule_factor]
}
if {[llength $narrow_nets] > 10} {
    fail "[expr {[llength $narrow_nets] - 10}] more nets with narrow wire"
}
puts [format "clock_layers %s: %d nets judged, %d off their layers, %d with narrow wire" \
          $level $judged [llength $off_nets] [llength $narrow_nets]]
verdict clock_layers
