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

# Pieces of wire, by net, that leave the clock layers or are narrower
# than the rule, on clock nets above the leaves. Within the reach of a
# pin a wire may leave the layers or narrow (the router narrows a rule's
# wire where it reaches a pin); only the part of a piece beyond that
# reach counts. Patches where vias land may be narrow, and so may a
# piece that lies wholly inside a wide piece of the same net and layer.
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
            if {$on_layers && [dict exists $wide [$layer getName]]} {
                lassign $box xl yl xh yh
                set covered 0
                foreach cover [dict get $wide [$layer getName]] {
                    lassign $cover cxl cyl cxh cyh
                    if {$cxl <= $xl && $cyl <= $yl && $cxh >= $xh && $cyh >= $yh} {
                        set covered 1
                        break
                    }
                }
                if {$covered} {
                    continue
                }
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
# eight to twelve rounds.
proc mend_clock_rule {layers reach rounds violations_file} {
    set obstructions {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set faults [clock_rule_faults $layers $reach]
        puts "clock rule, round $round: [dict size $faults] nets narrow or off their layers"
        if {[dict size $faults] == 0} {
            break
        }
        dict for {net pieces} $faults {
            foreach piece $pieces {
                lappend obstructions [odb::dbObstruction_create [block] {*}$piece]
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
