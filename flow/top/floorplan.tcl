# ------------------------------------------------------------------
# floorplan.tcl  Top strip, partitions, counter memory and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level top
read_views slow
require_file $netlist "synthesized netlist"
read_verilog $netlist
link_design $design

# ==================================================================
# Strip
# ==================================================================
set halo $part_macro_halo
set parts {}
foreach index {0 1 2 3} {
    set inst [[block] findInst u_part$index]
    if {$inst eq "NULL"} {
        error "no partition u_part$index"
    }
    lappend parts $inst
}
set counters [insts_of_master $counter_master]
if {[llength $counters] != 1} {
    error "expected one counter memory, found [llength $counters]"
}
set counter [lindex $counters 0]

# The partitions' row, the north band and ten rows of output registers
# in the south band set the height, and the strip is five times as long
# as it is high. The north band holds the counter memory with its halos
# and a channel below it: about 915 nets pass under the memory (its 270
# pins on the south edge, the nets between the two halves of the strip
# and the counter unit), and with only the halo's gap there global route
# overflowed by 23,904 tracks around the memory. The partition's outline
# is solved with the same band.
lassign [master_size shp_part] part_width part_height
lassign [master_size $counter_master] counter_width counter_height
set south_band [expr {$top_south_rows * $row_height}]
set north_band [snap_up [expr {$counter_height + 2 * $halo + $top_north_channel}] $row_height]
set core_height [expr {$south_band + $part_height + $north_band}]
set row_length [expr {4 * $part_width + 3 * $top_channel}]

# A partition row longer than the strip allows widens the strip, so
# that each end keeps room for its logic. The aspect is then off the
# plan, and the floorplan check reports it.
set margin_x [snap_up $part_core_margin $site_width]
set margin_y [snap_up $part_core_margin $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [snap_up [expr {$top_aspect * $die_height}] $site_width]
set shortest [snap_up [expr {$row_length + 2 * $top_min_end + 2 * $margin_x}] $site_width]
if {$die_width < $shortest} {
    puts [format "strip: the partition row needs %.2f um, longer than %.1f times the height" \
              $shortest $top_aspect]
    set die_width $shortest
}
set core_width [expr {$die_width - 2 * $margin_x}]
set end_width [expr {($core_width - $row_length) / 2}]
set core_xl $margin_x
set core_yl $margin_y
set core_xh [expr {$margin_x + $core_width}]
set core_yh [expr {$margin_y + $core_height}]
puts [format "strip: die %.2f x %.2f um (%.2f:1), partitions %.2f x %.2f um, ends %.1f um" \
          $die_width $die_height [expr {$die_width / $die_height}] \
          $part_width $part_height $end_width]
puts [format "strip: south band %.2f um, north band %.2f um, channels %.1f um" \
          $south_band $north_band $top_channel]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_xl $core_yl $core_xh $core_yh]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ==================================================================
# Macros and rows
# ==================================================================
# The counter memory stands at the middle of the north edge, near the
# queue-manager pins, with its pins towards the band's logic. Its rows
# are cut with the SRAM halo before the partitions are placed. The
# partitions keep one row clear around them, so no rail lies on their
# edge.
set counter_x [snap_down [expr {($die_width - $counter_width) / 2}] $site_width]
place_facing $counter $counter_x [expr {$core_yh - $counter_height}] south {R0 MY}
cut_rows -halo_width_x $halo -halo_width_y $halo

set part_y [expr {$core_yl + $south_band}]
set part_x [snap_down [expr {$core_xl + $end_width}] $site_width]
foreach inst $parts {
    $inst setOrient R0
    $inst setLocation [expr {round($part_x * [dbu])}] [expr {round($part_y * [dbu])}]
    $inst setPlacementStatus FIRM
    puts [format "partition %-8s R0 at %9.2f %9.2f" [$inst getName] $part_x $part_y]
    set part_x [expr {$part_x + $part_width + $top_channel}]
}
cut_rows -halo_width_x $row_height -halo_width_y $row_height

# Channels between the partitions stay plain. The blockages are soft,
# so repair can still put repeaters there on nets that cross the strip
# from the south band to the north band.
for {set index 0} {$index < 3} {incr index} {
    set west [[lindex $parts $index] getBBox]
    set east [[lindex $parts [expr {$index + 1}]] getBBox]
    set channel [odb::dbBlockage_create [block] [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $channel setSoft
}

# The south band holds only the MAC registers, which the placement
# stage puts under their pins. A soft blockage keeps the placer's other
# logic out, so the counter unit's pending updates stay in the north
# band with its memory instead of crossing the strip back and forth,
# while repair may still put buffers there.
set south [odb::dbBlockage_create [block] [expr {round($core_xl * [dbu])}] [expr {round($core_yl * [dbu])}] \
               [expr {round($core_xh * [dbu])}] [expr {round($part_y * [dbu])}]]
$south setSoft
report_utilization floorplan

# ==================================================================
# Pins
# ==================================================================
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

# Scan pins follow the chains. Chains 0 to 7 run west to east through
# the four partitions, so they enter on the west edge and leave on the
# east edge. Chain 8 holds only the time-of-day capture at the west
# end, so both its pins stay on the west edge.
set ptp_chain 0
foreach {clock count} $top_scan_plan {
    if {$clock eq "clk_ptp"} {
        break
    }
    incr ptp_chain $count
}
set west_scan {}
set east_scan {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[string match scan_in* $name] || $name eq "scan_out\[$ptp_chain\]"} {
        lappend west_scan $pattern
    } elseif {[string match scan_out* $name]} {
        lappend east_scan $pattern
    }
}
# The done pins spread over 200 um below the middle channel. Packed into
# 120 um, their registers and the report bus to the counter crowded the
# channel's south mouth, which overflowed by 21 tracks.
set middle [expr {$die_width / 2}]
pin_group queue_manager {qm_*}                     top    [expr {$middle - 150}] [expr {$middle + 150}]
pin_group mac_done      {mac_done_*}               bottom [expr {$middle - 100}] [expr {$middle + 100}]
pin_group west          [concat clk_* rst_* tod_* ring_in_* scan_en scan_mode $west_scan] \
                                                   left   0 $die_height
pin_group east          [concat ring_out_* $east_scan] \
                                                   right  0 $die_height

# The gate outputs of each partition's ports lie below that partition,
# clear of the done pins at the middle.
foreach inst $parts {
    set index [string range [$inst getName] end end]
    set bits {}
    for {set bit [expr {32 * $index}]} {$bit < 32 * $index + 32} {incr bit} {
        lappend bits "mac_gate\\\[$bit\\\]"
    }
    set box [$inst getBBox]
    set from [expr {[um [$box xMin]] + 20}]
    set to [expr {[um [$box xMax]] - 20}]
    if {$index == 1} {
        set to [expr {min($to, $middle - 120)}]
    } elseif {$index == 2} {
        set from [expr {max($from, $middle + 120)}]
    }
    pin_group mac_gate$index $bits bottom $from $to
}

set assigned {}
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

# ==================================================================
# Routing layers
# ==================================================================
set_routing_layers -signal $top_min_layer-$top_max_layer

save_stage 1_floorplan
