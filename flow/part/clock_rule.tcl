# ------------------------------------------------------------------
# clock_rule.tcl  Clock nets kept on their layers and rule
# ------------------------------------------------------------------

# Pieces of wire, by net, that leave the clock layers or are narrower
# than the rule, on clock nets above the leaves and away from their
# pins. Patches where vias land may be narrow.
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
            lappend pins [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend pins [$bpin getBBox]
            }
        }
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set near 0
            foreach pin $pins {
                set dx [expr {max(0, max([$pin xMin] - [$shape xMax], [$shape xMin] - [$pin xMax]))}]
                set dy [expr {max(0, max([$pin yMin] - [$shape yMax], [$shape yMin] - [$pin yMax]))}]
                if {max($dx, $dy) <= $gap} {
                    set near 1
                    break
                }
            }
            if {$near} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getName] in $layers
                && ([$shapes isPatch] || min([$shape getDX], [$shape getDY]) >= 2 * [$layer getWidth])} {
                continue
            }
            dict lappend faults $net [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
