# ------------------------------------------------------------------
# clock_rule.tcl  Clock nets kept on their layers and rule
#                 (the partition's and the top's routing stages)
# ------------------------------------------------------------------

# The parts of a piece of wire {xl yl xh yh} that lie outside the reach
# box of the pin nearest to it (the pin's box grown by gap on each
# side). A piece that does not cross the reach box is returned whole; one
# that runs through it keeps what sticks out at either end.
proc beyond_reach {piece pins gap} {
    lassign $piece xl yl xh yh
    set best [list $piece]
    set best_length [expr {max($xh - $xl, $yh - $yl)}]
    foreach pin $pins {
        lassign $pin pxl pyl pxh pyh
        set rxl [expr {$pxl - $gap}]
        set ryl [expr {$pyl - $gap}]
        set rxh [expr {$pxh + $gap}]
        set ryh [expr {$pyh + $gap}]
        if {$xh < $rxl || $xl > $rxh || $yh < $ryl || $yl > $ryh} {
            continue
        }
        set parts {}
        if {$xh - $xl >= $yh - $yl} {
            if {$xl < $rxl} { lappend parts [list $xl $yl $rxl $yh] }
            if {$xh > $rxh} { lappend parts [list $rxh $yl $xh $yh] }
        } else {
            if {$yl < $ryl} { lappend parts [list $xl $yl $xh $ryl] }
            if {$yh > $ryh} { lappend parts [list $xl $ryh $xh $yh] }
        }
        set length 0
        foreach part $parts {
            lassign $part a b c d
            set length [expr {$length + max($c - $a, $d - $b)}]
        }
        if {$length < $best_length} {
            set best $parts
            set best_length $length
        }
    }
    return $best
}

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

# Pieces of wire, by net, that leave the clock layers or are narrower
# than the rule, on clock nets above the leaves. Within the reach of a
# pin a wire may leave the layers or narrow (the router narrows a rule's
# wire where it reaches a pin); only the part of a piece beyond that
# reach counts. Patches where vias land may be narrow, and so may a
# piece that lies wholly inside the wide pieces and via metal of the
# same net and layer, since it adds no narrow metal. The router ends a
# wide wire at a via's edge and lays the via's landing as a short
# minimum-width piece that overlaps both.
proc clock_rule_faults {layers reach} {
    set faults [dict create]
    set gap [expr {round($reach * [dbu])}]
    foreach {net leaf} [clock_net_levels] {
        set wire [$net getWire]
        if {$leaf || $wire eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set pieces {}
        set wide [dict create]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                if {[$shape getTechVia] ne "NULL"} {
                    foreach {name box} [via_layer_boxes $shape] {
                        dict lappend wide $name $box
                    }
                }
                continue
            }
            set layer [$shape getTechLayer]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set is_wide [expr {min([$shape getDX], [$shape getDY]) >= 2 * [$layer getWidth]}]
            if {$is_wide} {
                dict lappend wide [$layer getName] $box
            }
            lappend pieces [list $layer $box $is_wide [$shapes isPatch]]
        }
        foreach item $pieces {
            lassign $item layer box is_wide is_patch
            set on_layers [expr {[$layer getName] in $layers}]
            if {$on_layers && ($is_wide || $is_patch)} {
                continue
            }
            if {$on_layers && [dict exists $wide [$layer getName]]
                && [llength [box_outside $box [dict get $wide [$layer getName]]]] == 0} {
                continue
            }
            foreach part [beyond_reach $box $pins $gap] {
                dict lappend faults $net [list $layer {*}$part]
            }
        }
    }
    return $faults
}


# The via stacks from the rails up to the TopMetal1 straps leave no room
# for the rule's spacing on the Metal4 and Metal5 tracks beside them, and
# there the router dives under a stack on Metal2 and Metal3 or narrows
# the wire. A net routed again from the same guides takes the same path,
# so each faulty piece is covered by an obstruction first. Pieces found
# in later rounds are added, and all are removed before the stage is
# saved. The 28 to 34 such nets of the CANDIDATES 4 partition took
# eight to twelve rounds. A net that fails again gets its pieces blocked
# 0.5 um wider each time, up to 2 um, since the router can lay a new
# narrow jog on the track beside a piece blocked at its own size.
proc mend_clock_rule {layers reach rounds violations_file} {
    set obstructions {}
    set failures [dict create]
    set step [expr {round(0.5 * [dbu])}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set faults [clock_rule_faults $layers $reach]
        puts "clock rule, round $round: [dict size $faults] nets narrow or off their layers"
        if {[dict size $faults] == 0} {
            break
        }
        dict for {net pieces} $faults {
            dict incr failures $net
            set bloat [expr {$step * min([dict get $failures $net] - 1, 4)}]
            foreach piece $pieces {
                lassign $piece layer xl yl xh yh
                lappend obstructions [odb::dbObstruction_create [block] $layer \
                    [expr {$xl - $bloat}] [expr {$yl - $bloat}] [expr {$xh + $bloat}] [expr {$yh + $bloat}]]
            }
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route -output_drc $violations_file -verbose 0 -or_seed $round
    }
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set faults [clock_rule_faults $layers $reach]
    puts "clock rule: [dict size $faults] nets left narrow or off their layers, [llength $obstructions] pieces blocked on the way"
}
