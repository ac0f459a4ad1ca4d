# ------------------------------------------------------------------
# floorplan.tcl  Partition outline, SRAMs, rows and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level part
read_views slow
require_file $netlist "synthesized netlist"
read_verilog $netlist
link_design $design

# ==================================================================
# Outline
# ==================================================================
set halo $part_macro_halo
set banks      [insts_of_master $stream_bank_master]
set gate_lists [insts_of_master $gate_list_master]
set class_tables [insts_of_master $class_table_master]
if {[llength $banks] != 2 || [llength $gate_lists] != 1 || [llength $class_tables] != 1} {
    error "expected two stream banks, one gate list and one class table"
}

lassign [turned_size $stream_bank_master R90] bank_width bank_length
lassign [master_size $gate_list_master] list_width list_height
lassign [master_size $class_table_master] table_width table_height

# Area that the SRAMs and their halos take from the rows. Halos stop at
# the core edge, since every SRAM lies against it.
set blocked [expr {2 * ($bank_width + $halo) * ($bank_length + 2 * $halo) \
                       + ($list_width + 2 * $halo) * ($list_height + $halo) \
                       + ($table_width + 2 * $halo) * ($table_height + $halo)}]
set cell_area [scan_cell_area]
set needed [expr {$cell_area / $part_utilization + $blocked}]

set margin_x [snap_up $part_core_margin $site_width]
set margin_y [snap_up $part_core_margin $row_height]

# ==================================================================
# Core height from the strip
# ==================================================================
# The top's die is a strip of aspect a (5:1):
#   die width  = 4 (w + 2 mx) + 3 channels + 2 end zones + 2 mx
#   die height = h + 2 my + south band + north band + 2 my
# where w and h are the partition's core width and height and mx, my
# its margins, which the top repeats. The area needed at the target
# utilization fixes w h = N, so with q = 4 my + bands and
# r = 10 mx + 3 channels + 2 end zones:
#   a h^2 + (a q - r) h - 4 N = 0
# The north band is the top's: the counter memory, its halos and the
# channel under it. The turned banks and their halos set the least
# height.
lassign [master_size $counter_master] counter_width counter_height
set north_band [snap_up [expr {$counter_height + 2 * $halo + $top_north_channel}] $row_height]
set strip_rise [expr {4 * $margin_y + $top_south_rows * $row_height + $north_band}]
set strip_run  [expr {10 * $margin_x + 3 * $top_channel + 2 * $top_min_end}]
set linear [expr {$top_aspect * $strip_rise - $strip_run}]
set root [expr {(sqrt($linear * $linear + 16 * $top_aspect * $needed) - $linear) / (2 * $top_aspect)}]
set lowest [snap_up [expr {$bank_length + 2 * $halo}] $row_height]
set core_height [expr {max($lowest, [snap_up $root $row_height])}]
puts [format "outline: N %.0f um2 (rows %.0f, macros and halos %.0f), q %.2f um, r %.2f um" \
          $needed [expr {$cell_area / $part_utilization}] $blocked $strip_rise $strip_run]
puts [format "outline: strip root %.2f um, least height %.2f um, core height %.2f um" \
          $root $lowest $core_height]

set turned {R90 R270 MXR90 MYR90}

# Bank 0 holds ports 0 and 1 and sorts first by name, so it takes the
# west edge beside their logic.
lassign $banks bank0 bank1
set gate_list [lindex $gate_lists 0]
set class_table [lindex $class_tables 0]

# ==================================================================
# Macros and rows
# ==================================================================
# Builds the core, places the SRAMs against its edges and cuts the
# rows under them and their halos. Returns the area left to the rows.
proc build_floorplan {core_width} {
    global margin_x margin_y core_height halo site site_width row_height
    global bank0 bank1 bank_width bank_length gate_list list_height
    global class_table table_width turned
    global core_xl core_yl core_xh core_yh die_width die_height

    set die_width  [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set core_xl $margin_x
    set core_yl $margin_y
    set core_xh [expr {$margin_x + $core_width}]
    set core_yh [expr {$margin_y + $core_height}]
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_xl $core_yl $core_xh $core_yh]

    set bank_y [snap_down [expr {$core_yl + ($core_height - $bank_length) / 2}] 0.01]
    place_facing $bank0 $core_xl $bank_y east $turned
    place_facing $bank1 [expr {$core_xh - $bank_width}] $bank_y west $turned

    # The gate list shares its halo with bank 0, which keeps the middle
    # of the north edge free for the clock pin.
    set list_x [snap_up [expr {$core_xl + $bank_width + $halo}] $site_width]
    place_facing $gate_list $list_x [expr {$core_yh - $list_height}] south {R0 MY}

    set table_x [snap_down [expr {$core_xl + ($core_width - $table_width) / 2}] $site_width]
    place_facing $class_table $table_x $core_yl north {MX R180}

    cut_rows -halo_width_x $halo -halo_width_y $halo
    return [row_area]
}

# ==================================================================
# Core width from the area
# ==================================================================
# A core too narrow for the class table between the banks is widened,
# and utilization then falls below the target.
set widest [expr {max($list_width, $table_width) + 2 * $halo}]
set narrowest [snap_up [expr {$widest + 2 * ($bank_width + $halo)}] $site_width]

# Rows lost to the halos are counted as built, and the width is
# corrected once for what the first estimate missed. Where snapping
# leaves the partition row longer than the strip allows, the core
# grows by a row and the width is found again.
while 1 {
    set core_width [snap_up [expr {max($narrowest, $needed / $core_height)}] $site_width]
    set free_area [build_floorplan $core_width]
    set missing [expr {$cell_area / $part_utilization - $free_area}]
    set core_width [snap_up [expr {max($narrowest, $core_width + $missing / $core_height)}] $site_width]
    set free_area [build_floorplan $core_width]
    set strip_width [expr {4 * $core_width + $strip_run}]
    set strip_height [expr {$core_height + $strip_rise}]
    if {$strip_width <= $top_aspect * $strip_height || $core_width <= $narrowest} {
        break
    }
    set core_height [expr {$core_height + $row_height}]
}
set end_zone [expr {$top_min_end + ($top_aspect * $strip_height - $strip_width) / 2}]
puts [format "outline: top strip %.2f x %.2f um at %.1f:1, end zones %.1f um" \
          [expr {$top_aspect * $strip_height}] $strip_height $top_aspect $end_zone]
set utilization [expr {$cell_area / $free_area}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" \
          $core_width $core_height $die_width $die_height]
puts [format "utilization at floorplan: %.0f um2 of scan cells in %.0f um2 of rows, %.2f %%" \
          $cell_area $free_area [expr {100 * $utilization}]]
if {abs($utilization - $part_utilization) > $part_util_tolerance} {
    puts "outline: utilization is off its target of $part_utilization"
}

# Track grid of the cells, not of the technology LEF pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ==================================================================
# Pins
# ==================================================================
set bank0_box  [$bank0 getBBox]
set bank1_box  [$bank1 getBBox]
set list_box   [[lindex $gate_lists 0] getBBox]
set table_box  [[lindex $class_tables 0] getBBox]
set west_end   [expr {[um [$bank0_box xMax]] + $halo}]
set east_end   [expr {[um [$bank1_box xMin]] - $halo}]
set north_from [expr {[um [$list_box xMax]] + $halo}]
set south_west [expr {[um [$table_box xMin]] - $halo}]
set south_east [expr {[um [$table_box xMax]] + $halo}]
set middle     [snap_down [expr {$die_width / 2}] $site_width]
if {$middle < $north_from + 10 || $middle > $east_end - 10} {
    error "the middle of the north edge is not free for the clock pin"
}

set pin_groups {}
proc pin_group {name patterns edge from to} {
    set ports {}
    foreach bterm [[block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend ports [$bterm getName]
                break
            }
        }
    }
    if {[llength $ports] == 0} {
        error "pin group $name matches no port"
    }
    lappend ::pin_groups $name $ports
    set_io_pin_constraint -pin_names $ports \
        -region [format "%s:%.2f-%.2f" $edge $from $to]
}

set low_gate_state {}
set high_gate_state {}
for {set bit 0} {$bit < 32} {incr bit} {
    if {$bit < 16} {
        lappend low_gate_state "gate_state\\\[$bit\\\]"
    } else {
        lappend high_gate_state "gate_state\\\[$bit\\\]"
    }
}

pin_group ring_in    {ring_in_*}                                   top    0        $west_end
pin_group ring_out   {ring_out_*}                                  top    $east_end $die_width
pin_group north      {time_ns* desc_* grant_* rst_* clk_ring}      top    $north_from $east_end
pin_group south_west [concat done_* $low_gate_state scan_in* scan_en scan_mode] \
                                                                   bottom $west_end $south_west
pin_group south_east [concat $high_gate_state scan_out*]           bottom $south_east $east_end

# The location is the pin's centre: half its height below the edge keeps
# the whole pin inside the die, so the abstract's obstruction, which
# covers every shape, ends at the die too.
set clock_pin_size {0.3 1.0}
place_pin -pin_name clk_core -layer $pin_layer_ver \
    -location [list $middle [expr {$die_height - [lindex $clock_pin_size 1] / 2.0}]] \
    -pin_size $clock_pin_size

# Every port must fall in exactly one group.
set assigned {clk_core}
foreach {name ports} $pin_groups {
    foreach port $ports {
        if {$port in $assigned} {
            error "port $port is in two pin groups"
        }
        lappend assigned $port
    }
}
foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ni $assigned} {
        error "port [$bterm getName] has no pin group"
    }
}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 0.96

# No pin may reach past the die.
set die [[block] getDieArea]
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
                || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                error "pin [$bterm getName] reaches past the die"
            }
        }
    }
}

# ==================================================================
# Routing layers
# ==================================================================
set_routing_layers -signal $part_min_layer-$part_max_layer

save_stage 1_floorplan
