# ------------------------------------------------------------------
# power_sources.tcl  Feed points of the top straps for sign-off
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level top
foreach lef [lef_files] {
    require_file $lef "LEF view"
    read_lef $lef
}
read_db [setting_from_env SOURCES_ODB [stage_file final.odb]]

# The chip grid is taken to cross the strip with one strap every ten
# pitches of the top's TopMetal1 straps, and to join each TopMetal2
# strap of a rail where it crosses it.
set feed_pitch [expr {10 * $tm1_pitch}]
set die [[block] getDieArea]
set lines {}
foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        error "no supply net $net_name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            if {[$box getDX] > 10 * [$box getDY]} {
                lappend straps [list [um [$box xMin]] [um [$box xMax]] \
                                    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "$net_name has no TopMetal2 strap"
    }
    set rows {}
    set total 0
    foreach strap [lsort -real -index 2 $straps] {
        lassign $strap xl xh y
        set count [expr {int(($xh - $xl) / $feed_pitch)}]
        set start [expr {$xl + (($xh - $xl) - $count * $feed_pitch) / 2}]
        set points {}
        for {set k 0} {$k <= $count} {incr k} {
            lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$start + $k * $feed_pitch}] $y]
        }
        lappend rows "    [join $points {, }],"
        incr total [llength $points]
    }
    puts "power sources: $net_name, [llength $straps] straps, $total points every $feed_pitch um"
    lappend lines "sources.$net_name = \[" {*}$rows "\]"
}
set path [report_file power_sources.toml]
set handle [open $path w]
puts $handle [join $lines \n]
close $handle
puts "power sources: $path"
