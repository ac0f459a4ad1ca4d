# ------------------------------------------------------------------
# integration_sdc.tcl  Integration constraints read on the routed top
# ------------------------------------------------------------------

proc fail {message} {
    puts "FAIL: $message"
    puts "integration_sdc: FAIL"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "cannot run: $name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "cannot run: no file $path"
    }
    return $path
}

set sdc        [require_file [input INTEGRATION_SDC]]
set netlist    [require_file [input INTEGRATION_NETLIST]]
set spef       [require_file [input INTEGRATION_SPEF]]
set grade_dir  [input GRADE_DIR]
set part_views [input PART_VIEWS]
set corner     [input CORNER]
set mode       [input MODE]

# ==================================================================
# Views
# ==================================================================
# The SRAM views of the fast corner are characterized at -55 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty [require_file $grade_dir/sg13g2_stdcell_$cell_corner.lib]
foreach type {256x64 256x32 64x64 256x48} {
    read_liberty [require_file $grade_dir/RM_IHPSG13_1P_${type}_c2_bm_bist_$sram_corner.lib]
}
read_liberty [require_file $part_views/shp_part_$cell_corner.lib]
read_verilog $netlist
if {![link_design shp_top]} {
    fail "shp_top does not link"
}
read_spef $spef

# ==================================================================
# Constraints
# ==================================================================
# Every message while the file is read counts as a fault, because an
# object that matches nothing is only a warning to the timer.
set block_mode   $mode
set block_corner $corner
# The reader runs its body in a scope of its own, so the file is sourced
# at the global level, where the mode, the corner and the arrival table
# live.
set messages ""
set read_status 1
set read_result "not read"
with_output_to_variable messages {
    set ::read_status [catch {uplevel #0 [list source $::sdc]} ::read_result]
}
if {$read_status} {
    fail "$sdc: $read_result"
}
set faults [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
foreach fault $faults {
    puts "FAIL: $fault"
}
if {[llength $faults]} {
    fail "[llength $faults] messages while reading $sdc"
}
puts "read: $sdc, mode $mode, corner $corner, no message"

set unconstrained ""
with_output_to_variable unconstrained {
    check_setup -verbose -no_input_delay -no_output_delay
}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    fail "ports without a delay"
}
puts "checked: every input and output has a delay"

# ==================================================================
# Mean clock arrival
# ==================================================================
# The budgets count from the mean arrival at the top's own rising-edge
# registers. SRAMs and the partitions' views are no sinks of the tree.
set tolerance 0.02
set stale 0
foreach clock {clk_core clk_ptp clk_ring} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        if {[string match RM_IHPSG13_* $master] || $master eq "shp_part"} {
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set sum [expr {$sum + ($late + $early) / 2.0}]
        incr count
    }
    if {$count == 0} {
        fail "no register on $clock"
    }
    set measured [expr {$sum / $count}]
    set written [dict get $mean_arrival $corner $clock]
    set line [format "%-9s %5d registers, mean arrival %.3f ns, written %.3f ns" $clock $count $measured $written]
    if {abs($measured - $written) > $tolerance} {
        puts "FAIL: $line, more than $tolerance ns apart"
        incr stale
    } else {
        puts "arrival: $line"
    }
}
if {$stale} {
    fail "$stale arrivals of the constraints differ from the layout"
}

puts "integration_sdc: PASS"
