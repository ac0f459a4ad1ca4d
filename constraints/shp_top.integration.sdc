# ==========================================================================
# shp_top.integration.sdc
# Block constraints at the pins for chip integration
# ==========================================================================

# --------------------------------------------------------------------------
# Mode and corner
# --------------------------------------------------------------------------

# The reader sets block_mode (func or shift) and block_corner (slow, typ or
# fast) before this file is read.
if {![info exists block_mode]} {
    set block_mode func
}
if {![info exists block_corner]} {
    set block_corner slow
}
if {$block_mode ni {func shift}} {
    error "block_mode must be func or shift, not $block_mode"
}
if {$block_corner ni {slow typ fast}} {
    error "block_corner must be slow, typ or fast, not $block_corner"
}

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

if {$block_mode eq "func"} {
    set core_period 7.14
    set ptp_period  8.0
    set ring_period 40.0
} else {
    set core_period 50.0
    set ptp_period  50.0
    set ring_period 50.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ptp  -period $ptp_period  [get_ports clk_ptp]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_propagated_clock [all_clocks]

# The three clocks have no phase relation at the block's pins. Every
# crossing inside the block is bounded by the block's own constraints, and
# every pin is timed on one clock, so the chip times nothing between them.
set_clock_groups -asynchronous -group clk_core -group clk_ptp -group clk_ring

# Mean clock arrival at the block's port registers, from the clock pin, in
# ns. The port budgets count from this arrival, so it is added to every
# input delay and taken from every output delay below. The values are the
# same in both modes. They were measured by the hand-off check of make
# handoff on the routed top of the closing layout (commit 76850c9), with its
# extracted wires and the drivers below, and that check fails once the
# layout moves any of them by more than 20 ps.
set mean_arrival {
    slow {clk_core 3.771 clk_ptp 0.737 clk_ring 2.766}
    typ  {clk_core 2.320 clk_ptp 0.465 clk_ring 1.704}
    fast {clk_core 1.507 clk_ptp 0.310 clk_ring 1.102}
}
set core_arrival [dict get $mean_arrival $block_corner clk_core]
set ptp_arrival  [dict get $mean_arrival $block_corner clk_ptp]
set ring_arrival [dict get $mean_arrival $block_corner clk_ring]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

if {$block_mode eq "func"} {
    # Functional mode: scan muxes select functional data and the reset
    # synchronizers are not bypassed.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: no chain shifts and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: the reset synchronizers are bypassed, so the tester holds
    # the resets at the flops.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode: every flop takes its scan input and clock gates are held
    # open through their test enable.
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds all three resets released while the chains shift.
    set_case_analysis 1 [get_ports {rst_core_n rst_ptp_n rst_ring_n}]
}

# --------------------------------------------------------------------------
# Port environment
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --------------------------------------------------------------------------
# Queue manager interface
# --------------------------------------------------------------------------

set qm_inputs  [get_ports {qm_desc_valid qm_desc_data[*] qm_grant_ready}]
set qm_outputs [get_ports {qm_desc_ready qm_grant_valid qm_grant_data[*]}]

set_input_delay  -clock clk_core -max [expr {$core_arrival + 2.9}] $qm_inputs
set_input_delay  -clock clk_core -min [expr {$core_arrival + 0.0}] $qm_inputs
set_output_delay -clock clk_core -max [expr {2.9 - $core_arrival}] $qm_outputs
set_output_delay -clock clk_core -min [expr {0.0 - $core_arrival}] $qm_outputs

# --------------------------------------------------------------------------
# MAC interface
# --------------------------------------------------------------------------

set mac_inputs  [get_ports {mac_done_valid mac_done_port[*] mac_done_len[*]}]
set mac_outputs [get_ports {mac_gate[*]}]

set_input_delay  -clock clk_core -max [expr {$core_arrival + 3.2}] $mac_inputs
set_input_delay  -clock clk_core -min [expr {$core_arrival + 0.0}] $mac_inputs
set_output_delay -clock clk_core -max [expr {3.2 - $core_arrival}] $mac_outputs
set_output_delay -clock clk_core -min [expr {0.0 - $core_arrival}] $mac_outputs

# --------------------------------------------------------------------------
# PTP timer interface
# --------------------------------------------------------------------------

set_input_delay -clock clk_ptp -max [expr {$ptp_arrival + 4.0}] [get_ports {tod_ns[*]}]
set_input_delay -clock clk_ptp -min [expr {$ptp_arrival + 0.0}] [get_ports {tod_ns[*]}]

# --------------------------------------------------------------------------
# Register ring interface
# --------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  -clock clk_ring -max [expr {$ring_arrival + 18.0}] $ring_inputs
set_input_delay  -clock clk_ring -min [expr {$ring_arrival + 0.0}]  $ring_inputs
set_output_delay -clock clk_ring -max [expr {18.0 - $ring_arrival}] $ring_outputs
set_output_delay -clock clk_ring -min [expr {0.0 - $ring_arrival}]  $ring_outputs

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# Chains 0 to 6 shift on clk_core, chain 7 on clk_ring and chain 8 on
# clk_ptp. Each scan port has 40% of its chain's period in both modes,
# because the scan data pins keep their setup arcs in the functional mode.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  -clock clk_core -max [expr {$core_arrival + 0.4 * $core_period}] $core_scan_in
set_input_delay  -clock clk_core -min [expr {$core_arrival + 0.0}]                $core_scan_in
set_output_delay -clock clk_core -max [expr {0.4 * $core_period - $core_arrival}] $core_scan_out
set_output_delay -clock clk_core -min [expr {0.0 - $core_arrival}]                $core_scan_out
set_input_delay  -clock clk_ring -max [expr {$ring_arrival + 0.4 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay  -clock clk_ring -min [expr {$ring_arrival + 0.0}]                [get_ports {scan_in[7]}]
set_output_delay -clock clk_ring -max [expr {0.4 * $ring_period - $ring_arrival}] [get_ports {scan_out[7]}]
set_output_delay -clock clk_ring -min [expr {0.0 - $ring_arrival}]                [get_ports {scan_out[7]}]
set_input_delay  -clock clk_ptp  -max [expr {$ptp_arrival + 0.4 * $ptp_period}]   [get_ports {scan_in[8]}]
set_input_delay  -clock clk_ptp  -min [expr {$ptp_arrival + 0.0}]                 [get_ports {scan_in[8]}]
set_output_delay -clock clk_ptp  -max [expr {0.4 * $ptp_period - $ptp_arrival}]   [get_ports {scan_out[8]}]
set_output_delay -clock clk_ptp  -min [expr {0.0 - $ptp_arrival}]                 [get_ports {scan_out[8]}]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Each reset is clocked by its own domain only so that no pin lacks an
# input delay. Assertion is asynchronous and release is resynchronized
# inside the block, so the path from the pin is bounded by the domain's
# period instead of the recovery check, as in the block's own constraints.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ptp  0.0 [get_ports rst_ptp_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
# The core reset runs raw along the strip to each partition's synchronizer,
# and one core period keeps every level's release in the same cycle or the
# next.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The PTP reset, bounded by its domain's period for the same reason.
set_max_delay $ptp_period -ignore_clock_latency -from [get_ports rst_ptp_n]
# The ring reset, bounded by its domain's period for the same reason.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
# Removal has no meaning for an asynchronous reset that is resynchronized.
set_false_path -hold -from [get_ports {rst_core_n rst_ptp_n rst_ring_n}]
