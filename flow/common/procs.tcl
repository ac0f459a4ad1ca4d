# ------------------------------------------------------------------
# procs.tcl  Procedures common to the layout stages
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ==================================================================
# Design and folders
# ==================================================================
proc start_level {level} {
    set ::level $level
    if {$level eq "part"} {
        set ::design shp_part
    } else {
        set ::design shp_top
    }
    set ::layout_dir [setting_from_env LAYOUT_DIR build/$level]
    set ::netlist    [setting_from_env NETLIST build/synth/$::design/synth.v]
    set ::func_sdc   [setting_from_env FUNC_SDC constraints/$::design.func.sdc]
    file mkdir $::layout_dir/reports
    set_thread_count $::threads
}

proc stage_file {name} {
    return [file join $::layout_dir $name]
}

proc report_file {name} {
    return [file join $::layout_dir reports $name]
}

proc require_file {path what} {
    if {![file exists $path]} {
        error "missing $what: $path"
    }
}

# ==================================================================
# Views
# ==================================================================
# The technology and cell LEFs are the open flow's platform copies,
# which sign-off reads too: their via rules differ from the kit's, and
# a DEF written with the kit's would not load there.
proc lef_files {} {
    set files [list $::platform_dir/lef/sg13g2_tech.lef \
                   $::platform_dir/lef/sg13g2_stdcell.lef]
    foreach master $::sram_masters {
        set lef $::platform_dir/lef/$master.lef
        if {![file exists $lef]} {
            set lef $::kit_dir/sg13g2_sram/lef/$master.lef
        }
        lappend files $lef
    }
    if {$::level eq "top"} {
        lappend files [file join $::part_views shp_part.lef]
    }
    return $files
}

proc lib_files {corner} {
    if {$::views eq "grade"} {
        set cell_dir $::grade_dir
        set sram_dir $::grade_dir
    } elseif {$::views eq "kit"} {
        set cell_dir $::kit_dir/sg13g2_stdcell/lib
        set sram_dir $::kit_dir/sg13g2_sram/lib
    } else {
        error "unknown views '$::views' (grade or kit)"
    }
    set files [list $cell_dir/sg13g2_stdcell_$::cell_corner($corner).lib]
    foreach master $::sram_masters {
        lappend files $sram_dir/${master}_$::sram_corner($corner).lib
    }
    if {$::level eq "top"} {
        lappend files [file join $::part_views shp_part_$::cell_corner($corner).lib]
    }
    return $files
}

proc read_views {corner} {
    foreach lef [lef_files] {
        require_file $lef "LEF view"
        read_lef $lef
    }
    foreach lib [lib_files $corner] {
        require_file $lib "Liberty view"
        read_liberty $lib
    }
}

# Several corners in one session, for repair of setup at the slow
# corner and of hold at the fast one.
proc read_views_at {corners} {
    foreach lef [lef_files] {
        require_file $lef "LEF view"
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [lib_files $corner] {
            require_file $lib "Liberty view"
            read_liberty -corner $corner $lib
        }
    }
}

proc read_wire_rc {} {
    source $::platform_dir/setRC.tcl
    use_lef_cut_resistance
}

# A constraint that matches nothing stops the flow, since it would
# leave a path with a wrong or missing bound.
proc read_func_sdc {} {
    require_file $::func_sdc "functional constraints"
    sta::redirect_string_begin
    set failed [catch {read_sdc $::func_sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "reading $::func_sdc: $message"
    }
    set unmatched [regexp -all -line {not found|does nothing} $text]
    if {$unmatched > 0} {
        error "$::func_sdc: $unmatched constraints match nothing"
    }
}

# Behind the tree the SDC is read again, so that the port budgets
# count from the registers' mean clock arrival.
proc read_func_sdc_propagated {} {
    set ::clock_tree_built 1
    read_func_sdc
    set_propagated_clock [all_clocks]
}

# Unconstrained endpoints, unclocked registers and loops stop the flow.
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops \
        -multiple_clock -generated_clocks
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set findings [regexp -all -line {^Warning: There (is|are) } $text]
    if {$findings > 0} {
        error "the constraints leave paths unchecked ($findings findings above)"
    }
}

# ==================================================================
# Port buffers
# ==================================================================
# Every port that switches meets a buffer before any logic. The
# resizer's own command buffers most ports, and leaves out inputs under
# case analysis, which get one here, as does any port left bare. Repair
# also leaves the nets of those inputs alone, so the buffer must drive
# its whole net: a small one left 1.4 ns of slew on scan_mode.
proc buffer_bare_ports {master_name} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach port [get_ports -quiet [get_property $clock sources]] {
            lappend clocks [get_name $port]
        }
    }
    set added 0
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clocks} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
            if {[[$inst getMaster] isBlock] || $cell eq "NULL" || ![$cell is_buffer]} {
                set bare 1
            }
        }
        if {!$bare || [llength [$net getITerms]] == 0} {
            continue
        }
        set label [string map {[ _ ] _} $name]
        insert_buffer -net [$net getName] -buffer_cell $master_name \
            -buffer_name port_${label} -net_name port_${label}
        incr added
    }
    puts "port buffers: $added ports given a buffer of their own"
}

# ==================================================================
# Stage databases
# ==================================================================
proc load_stage {name} {
    set path [stage_file $name.odb]
    require_file $path "stage database"
    read_db $path
    use_lef_cut_resistance
}

# The database came up with a tenth of each cut layer's resistance in the
# technology LEF (2 ohms for Via1 against 20), so extraction missed most
# of the via stacks' resistance and read via-heavy clock nets up to
# 0.15 ns fast. Every cut layer takes the LEF's value, in extraction and
# in the wire estimates.
proc use_lef_cut_resistance {} {
    set lef [lindex [lef_files] 0]
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set layer ""
    set type ""
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "no cut layer resistance found in $lef"
    }
}

proc save_stage {name} {
    write_db [stage_file $name.odb]
}


# ==================================================================
# Queries
# ==================================================================
proc block {} {
    return [ord::get_db_block]
}

proc dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc um {value} {
    return [expr {double($value) / [dbu]}]
}

proc insts_of_master {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# A flip-flop is a cell with a CLK pin and no gated clock output, so
# clock gates and latches are left alone.
proc is_flop_master {master} {
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" \
                      && [$master findMTerm GCLK] eq "NULL"}]
}

# A scan twin has the flop's name with "s" in front, and adds SCD and
# SCE to the flop's pins.
proc scan_twin {master} {
    set name [$master getName]
    if {[$master findMTerm SCD] ne "NULL"} {
        return $master
    }
    regsub {^sg13g2_} $name {sg13g2_s} twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        return NULL
    }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            return NULL
        }
    }
    return $twin
}

# Standard-cell area with every flip-flop counted as its scan twin,
# as the utilization target is defined on the scan-inserted netlist.
proc scan_cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[is_flop_master $master]} {
            set twin [scan_twin $master]
            if {$twin eq "NULL"} {
                error "flip-flop [$inst getName] ([$master getName]) has no scan twin"
            }
            set master $twin
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# ==================================================================
# Macro placement
# ==================================================================
# Signal pins of the kit's SRAMs lie on one edge. This returns the
# side of the placed instance that holds them.
proc pin_side {inst} {
    set box [$inst getBBox]
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    set sums {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list west [expr {$cx - $xl}] east [expr {$xh - $cx}] \
                           south [expr {$cy - $yl}] north [expr {$yh - $cy}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr sums $nearest
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

# Places a macro with its lower left corner at x y (microns) in the
# first orientation that turns its pins to the wanted side.
proc place_facing {inst x y side orientations} {
    $inst setPlacementStatus PLACED
    foreach orient $orientations {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
        if {[pin_side $inst] eq $side} {
            $inst setPlacementStatus FIRM
            puts [format "macro %-40s %-5s at %9.2f %9.2f, pins %s" \
                      [$inst getName] $orient $x $y $side]
            return $orient
        }
    }
    error "[$inst getName]: no orientation of $orientations turns its pins $side"
}

# Width and height of a master once placed in an orientation.
proc turned_size {master_name orient} {
    lassign [master_size $master_name] width height
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

# ==================================================================
# Power grid
# ==================================================================
# Supply of the rail at a row boundary, counted from the core's south
# edge, as POWER or GROUND. Rows alternate, so one row's orientation
# and the ground pin of a cell decide it.
proc rail_supply {boundary} {
    set row [lindex [[block] getRows] 0]
    set core_bottom [[[block] getCoreArea] yMin]
    set index [expr {round(double([[$row getBBox] yMin] - $core_bottom) / [[$row getBBox] dy])}]
    set master [[ord::get_db] findMaster sg13g2_inv_1]
    set ground_low [expr {[[[$master findMTerm VSS] getBBox] yMin] <= 0}]
    if {[$row getOrient] in {MX R180}} {
        set ground_low [expr {!$ground_low}]
    }
    set same_parity [expr {($boundary - $index) % 2 == 0}]
    if {$same_parity == $ground_low} {
        return GROUND
    }
    return POWER
}

# ==================================================================
# Reports
# ==================================================================
proc row_area {} {
    set area 0.0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
    }
    return $area
}

proc cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc report_utilization {label} {
    set cells [cell_area]
    set rows [row_area]
    puts [format "utilization %s: %.0f um2 of cells in %.0f um2 of rows, %.2f %%" \
              $label $cells $rows [expr {100 * $cells / $rows}]]
}

# Worst setup slack and TNS of each clock's path group.
proc report_clock_slacks {} {
    set lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_group $name -path_delay max \
                       -group_path_count 1000 -sort_by_slack]
        if {[llength $paths] == 0} {
            lappend lines [format "clock %-9s no constrained path" $name]
            continue
        }
        set worst [get_property [lindex $paths 0] slack]
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        lappend lines [format "clock %-9s worst setup slack %8.3f ns, TNS of worst 1000 endpoints %9.3f ns" \
                           $name $worst $total]
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

proc report_cell_counts {} {
    set counts [dict create total 0 flops 0 macros 0 buffers 0]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        dict incr counts total
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[is_flop_master $master]} {
            dict incr counts flops
        } elseif {[string match *buf* [$master getName]]} {
            dict incr counts buffers
        }
    }
    puts [format "cells: %d placed, %d flops, %d buffers, %d macros" \
              [dict get $counts total] [dict get $counts flops] \
              [dict get $counts buffers] [dict get $counts macros]]
    return $counts
}

# ==================================================================
# Repeater lines
# ==================================================================
proc iterm_x {iterm} {
    set box [$iterm getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Drives a net east along the strip through a line of repeaters, one
# every spacing microns at height y from start, and hangs each load on
# the segment above it. The line is kept from repair, which strings
# small buffers along such a net.
proc build_repeater_line {net start master_name spacing y {sign 1}} {
    set master [[ord::get_db] findMaster $master_name]
    set prefix [string map {[ _ ] _ . _} [$net getName]]

    # Loads behind the driver get a line of their own the other way.
    if {$sign > 0} {
        set behind {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [iterm_x $iterm] < $start - $spacing / 2} {
                lappend behind $iterm
            }
        }
        if {[llength $behind] > 0} {
            set back [odb::dbInst_create [block] $master ${prefix}_back]
            set back_net [odb::dbNet_create [block] ${prefix}_back]
            foreach iterm $behind {
                set inst [$iterm getInst]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $back_net
                $inst setDoNotTouch $kept
            }
            [$back findITerm A] connect $net
            [$back findITerm X] connect $back_net
            $back setLocation [expr {round($start * [dbu])}] [expr {round($y * [dbu])}]
            $back setPlacementStatus PLACED
            build_repeater_line $back_net $start $master_name $spacing $y -1
            $back setDoNotTouch 1
        }
    }

    set loads {}
    set kept {}
    set farthest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            set farthest [expr {max($farthest, $sign * ([iterm_x $iterm] - $start))}]
            if {[[$iterm getInst] isDoNotTouch]} {
                lappend kept [$iterm getInst]
                [$iterm getInst] setDoNotTouch 0
            }
        }
    }
    set count [expr {int($farthest / $spacing)}]
    set repeaters {}
    set segments [list $net]

    # The line starts with a repeater right beside its driver, so that
    # a weak cell output sees one load and a port meets a buffer.
    set first 0
    for {set k $first} {$k <= $count} {incr k} {
        set inst [odb::dbInst_create [block] $master ${prefix}_line_$k]
        set segment [odb::dbNet_create [block] ${prefix}_line_$k]
        [$inst findITerm A] connect [lindex $segments end]
        [$inst findITerm X] connect $segment
        $inst setLocation [expr {round(($start + $sign * $k * $spacing) * [dbu])}] [expr {round($y * [dbu])}]
        $inst setPlacementStatus PLACED
        lappend repeaters $inst
        lappend segments $segment
    }
    set hung [dict create]
    foreach iterm $loads {
        set index [expr {max(0, min($count, int($sign * ([iterm_x $iterm] - $start) / $spacing))) + 1 - $first}]
        dict lappend hung $index $iterm
    }

    # A segment keeps one load for the next repeater and the fanout
    # limit for the rest, and more loads hang on buffers of their own.
    dict for {index group} $hung {
        set segment [lindex $segments $index]
        if {[llength $group] > $::line_fanout} {
            set inputs {}
            foreach cluster [cluster_pins $group $::line_fanout] {
                lappend inputs [tree_buffer $cluster $master $prefix]
            }
            set group $inputs
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $segment
        }
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    foreach inst $repeaters {
        $inst setDoNotTouch 1
    }
    foreach segment $segments {
        $segment setDoNotTouch 1
    }
    puts [format "repeater line: %s over %.0f um %s, %d %s, %d loads" \
              [$net getName] $farthest [expr {$sign > 0 ? "east" : "west"}] \
              [llength $repeaters] $master_name [llength $loads]]
}

# The same from a port, with the buffers that placement put on its net
# taken out first.
proc port_repeater_line {port_name master_name spacing y} {
    set bterm [[block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set net [$bterm getNet]
    foreach {iterm parity} [port_sinks $net] {
        if {$parity} {
            error "[[$iterm getInst] getName] takes $port_name inverted"
        }
        $iterm disconnect
        $iterm connect $net
    }
    foreach dead $::dead_nets {
        odb::dbNet_destroy $dead
    }
    set ::dead_nets {}
    set start [um [[[lindex [$bterm getBPins] 0] getBBox] xMin]]
    build_repeater_line $net $start $master_name $spacing $y
}

# ==================================================================
# Registers placed by script
# ==================================================================
# Puts each instance on a free legal site as near as it can to its
# target x, on the first of the given row heights that has room, and
# fixes it there. Targets are {instance x} pairs in microns.
proc place_in_rows {targets row_ys} {
    set taken [dict create]
    foreach {inst x} [lsort -stride 2 -index 1 -real $targets] {
        set width [um [[$inst getMaster] getWidth]]
        set placed 0
        for {set step 0} {$step < 2000 && !$placed} {incr step} {
            foreach sign {1 -1} {
                set want [expr {$x + $sign * $step * $::site_width}]
                foreach y $row_ys {
                    set row [row_at $want $y]
                    if {$row eq ""} {
                        continue
                    }
                    set origin [um [lindex [$row getOrigin] 0]]
                    set left [expr {$origin + round(($want - $origin) / $::site_width) * $::site_width}]
                    set right [expr {$left + $width}]
                    if {$right > [um [[$row getBBox] xMax]]} {
                        continue
                    }
                    set free 1
                    foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                        lassign $span from to
                        if {$left < $to && $from < $right} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} {
                        continue
                    }
                    dict lappend taken $y [list $left $right]
                    $inst setOrient [$row getOrient]
                    $inst setLocation [expr {round($left * [dbu])}] [expr {round([um [[$row getBBox] yMin]] * [dbu])}]
                    $inst setPlacementStatus FIRM
                    set placed 1
                    break
                }
                if {$placed} {
                    break
                }
            }
        }
        if {!$placed} {
            error "no free site for [$inst getName] near x = $x"
        }
    }
}

# The row that holds a point, or nothing.
proc row_at {x y} {
    set px [expr {round($x * [dbu])}]
    set py [expr {round($y * [dbu])}]
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
            return $row
        }
    }
    return ""
}

# ==================================================================
# Routing reports
# ==================================================================
# Sums the overflow of the global router's congestion report, taken
# against the adjusted capacity of each gcell edge. The router writes
# the report only where edges overflow, so a missing file reads zero
# once the route has run.
proc report_overflow {path} {
    set tracks 0
    set edges 0
    if {[file exists $path]} {
        set handle [open $path]
        foreach line [split [read $handle] \n] {
            if {[regexp {congestion:([0-9]+)} $line -> count]} {
                incr tracks $count
                incr edges
            }
        }
        close $handle
    }
    puts "global route overflow: $tracks tracks on $edges gcell edges"
    return $tracks
}

# Markers of the detailed router's report, one per violation. The
# router writes the report at its end, so a missing file is an error.
proc count_violations {path} {
    require_file $path "detailed route report"
    set handle [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "detailed route: $count violations"
    return $count
}

# ==================================================================
# Clock network
# ==================================================================
# The output of a buffer, an inverter or a clock gate, or nothing for
# any other cell.
proc tree_cell_output {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return ""
    }
    set gate [$inst findITerm GCLK]
    if {$gate ne "NULL"} {
        return $gate
    }
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
        return ""
    }
    foreach pin {X Y} {
        set output [$inst findITerm $pin]
        if {$output ne "NULL"} {
            return $output
        }
    }
    return ""
}

# Walks each clock from its port through buffers, inverters and clock
# gates. Returns {net leaf} pairs, where a leaf net reaches a clock pin
# of a register or macro and every other net feeds tree cells only
# (antenna diodes aside).
proc clock_net_levels {} {
    set found {}
    set nets {}
    foreach clock [all_clocks] {
        foreach port [get_ports -quiet [get_property $clock sources]] {
            set net [[[block] findBTerm [get_name $port]] getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            # An antenna diode is neither a tree cell nor a sink.
            if {![$iterm isInputSignal]
                || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            set output [tree_cell_output [$iterm getInst]]
            if {$output eq ""} {
                set leaf 1
            } elseif {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
        lappend found $net $leaf
    }
    return $found
}

# Names of the clock nets that lie behind a clock gate, the gate's own
# output included, as a dict.
proc nets_behind_clock_gates {} {
    set behind [dict create]
    set nets {}
    foreach inst [[block] getInsts] {
        set output [$inst findITerm GCLK]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $behind [$net getName]]} {
            continue
        }
        dict set behind [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set output [tree_cell_output [$iterm getInst]]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $behind
}

# The output pin that drives a net, or "" for one driven by a port.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock pins of the flops and macros that a tree cell feeds, through
# the buffers, inverters and clock gates below it.
proc clock_sinks_below {inst} {
    set sinks {}
    set output [tree_cell_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        return {}
    }
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set below [$iterm getInst]
        set master [$below getMaster]
        if {[$master isBlock] || [is_flop_master $master]} {
            lappend sinks "[$below getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend sinks {*}[clock_sinks_below $below]
        }
    }
    return $sinks
}

# Leaf buffers of a clock whose first sink comes more than skew before
# the clock's last sink. Sets ::balance_latest, ::balance_earliest,
# ::balance_early, the time before which a leaf counts as early, and
# ::balance_unpadded, the early leaves that are clock gates.
proc early_clock_leaves {clock_name skew} {
    set leaves {}
    set latest ""
    foreach {net leaf} [clock_net_levels] {
        if {!$leaf} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isBlock] || [is_flop_master $master])} {
                lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength $sinks] == 0
                || [get_name [get_property [get_pins [lindex $sinks 0]] clocks]] ne $clock_name} {
            continue
        }
        set first [earliest_clock_arrival $clock_name $sinks]
        set last [tcl::mathfunc::max {*}[lmap name $sinks {get_property [get_pins $name] arrival_max_rise}]]
        lappend leaves [list [$driver getInst] $first]
        if {$latest eq "" || $last > $latest} {
            set latest $last
        }
    }
    if {[llength $leaves] == 0} {
        error "no leaf of $clock_name"
    }
    set ::balance_latest $latest
    set ::balance_earliest [tcl::mathfunc::min {*}[lmap item $leaves {lindex $item 1}]]
    set ::balance_early [expr {$latest - $skew}]
    set early {}
    set ::balance_unpadded 0
    foreach item $leaves {
        lassign $item inst first
        if {$first >= $::balance_early} {
            continue
        }
        # A clock gate that drives its flops itself takes no pad.
        if {[$inst findITerm A] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
            incr ::balance_unpadded
            continue
        }
        lappend early $inst
    }
    return $early
}

# Puts a pad buffer in front of a leaf buffer, at the leaf, and gives
# the new net the clock rule.
proc pad_clock_leaf {inst master rule} {
    set input [$inst findITerm A]
    set net [$input getNet]
    set kept [$inst isDoNotTouch]
    set net_kept [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    lassign [pin_location $input] x y
    set made [insert_buffer -load_pins [list [get_pins [$inst getName]/A]] -buffer_cell $master \
                  -location [list [um $x] [um $y]] -buffer_name clock_pad -net_name clock_pad_out]
    set pad [[block] findInst [get_full_name $made]]
    assign_ndr -ndr $rule -net [[[$pad findITerm X] getNet] getName]
    $pad setDoNotTouch 1
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
}

# Clock pins of the flops and macros that a clock reaches.
proc all_clock_sinks {clock_name} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {[get_name [get_property $pin clocks]] eq $clock_name} {
            lappend sinks [get_full_name $pin]
        }
    }
    return $sinks
}

# Earliest of the clock's late arrivals at the given pins, in ns. Each
# pin must have an arrival of that clock.
proc earliest_clock_arrival {clock_name pins} {
    if {[llength $pins] == 0} {
        error "no clock pin to time"
    }
    set earliest ""
    foreach name $pins {
        set pin [get_pins $name]
        if {[get_name [get_property $pin clocks]] ne $clock_name} {
            error "$name is not clocked by $clock_name"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}

# Latest arrival of each clock at its flops and at its macros, at the
# corner that sets it, with the largest slew there. The spread over
# flops is the level's own skew, which its budget holds. Clock gates
# are left out.
proc report_clock_sinks {} {
    set lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach kind {flops macros} {
            set arrivals {}
            set slews {}
            foreach pin [all_registers -clock_pins] {
                set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL"} {
                    continue
                }
                set master [$inst getMaster]
                if {$kind eq "flops" && ![is_flop_master $master]} {
                    continue
                }
                if {$kind eq "macros" && ![$master isBlock]} {
                    continue
                }
                if {[get_name [get_property $pin clocks]] ne $name} {
                    continue
                }
                lappend arrivals [get_property $pin arrival_max_rise]
                lappend slews [get_property $pin slew_max_rise]
            }
            if {[llength $arrivals] == 0} {
                continue
            }
            set early [tcl::mathfunc::min {*}$arrivals]
            set late [tcl::mathfunc::max {*}$arrivals]
            lappend lines [format "clock %-9s %-6s %5d pins, latency %.3f to %.3f ns, spread %.3f ns, slew up to %.3f ns" \
                               $name $kind [llength $arrivals] $early $late [expr {$late - $early}] \
                               [tcl::mathfunc::max {*}$slews]]
        }
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

# Hold into the SRAMs' inputs lost up to 0.2 ns between repair on
# estimated wires and sign-off's extraction, so the SRAM clock pins get
# more hold uncertainty in the flow's own sessions. The committed
# constraints keep the specification's 0.05 ns.
proc add_sram_hold_margin {margin} {
    set pins {}
    foreach master $::sram_masters {
        foreach inst [insts_of_master $master] {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] eq "A_CLK"} {
                    lappend pins [get_pins [$inst getName]/A_CLK]
                }
            }
        }
    }
    if {[llength $pins] > 0} {
        set_clock_uncertainty -hold [expr {0.05 + $margin}] $pins
    }
}
