# ==========================================================================
# shp_top.func.sdc
# Top constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

set core_period 7.14
set ptp_period  8.0
set ring_period 40.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ptp  -period $ptp_period  [get_ports clk_ptp]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode: scan muxes select functional data and the reset
# synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: no chain shifts and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Port environment
# --------------------------------------------------------------------------

# Leave the drivers out (views_without_drivers 1) when the top's own
# timing views are written, because they would count into every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Queue manager interface
# --------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
set qm_inputs  [get_ports {qm_desc_valid qm_desc_data[*] qm_grant_ready}]
set qm_outputs [get_ports {qm_desc_ready qm_grant_valid qm_grant_data[*]}]

set_input_delay  {*}$core_outside -max 2.9 $qm_inputs
set_input_delay  {*}$core_outside -min 0.0 $qm_inputs
set_output_delay {*}$core_outside -max 2.9 $qm_outputs
set_output_delay {*}$core_outside -min 0.0 $qm_outputs

# --------------------------------------------------------------------------
# MAC interface
# --------------------------------------------------------------------------

set mac_inputs  [get_ports {mac_done_valid mac_done_port[*] mac_done_len[*]}]
set mac_outputs [get_ports {mac_gate[*]}]

set_input_delay  {*}$core_outside -max 3.2 $mac_inputs
set_input_delay  {*}$core_outside -min 0.0 $mac_inputs
set_output_delay {*}$core_outside -max 3.2 $mac_outputs
set_output_delay {*}$core_outside -min 0.0 $mac_outputs

# --------------------------------------------------------------------------
# PTP timer interface
# --------------------------------------------------------------------------

set ptp_outside [at_mean_arrival clk_ptp]

set_input_delay {*}$ptp_outside -max 4.0 [get_ports {tod_ns[*]}]
set_input_delay {*}$ptp_outside -min 0.0 [get_ports {tod_ns[*]}]

# --------------------------------------------------------------------------
# Register ring interface
# --------------------------------------------------------------------------

set ring_outside [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# Chains 0 to 6 shift on clk_core, chain 7 on clk_ring and chain 8 on
# clk_ptp. They are timed in this mode too, because the scan data pins keep
# their setup arcs.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0.0                         $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0                         $core_scan_out
set_input_delay  {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0                         [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0                         [get_ports {scan_out[7]}]
set_input_delay  {*}$ptp_outside  -max [expr {0.4 * $ptp_period}]  [get_ports {scan_in[8]}]
set_input_delay  {*}$ptp_outside  -min 0.0                         [get_ports {scan_in[8]}]
set_output_delay {*}$ptp_outside  -max [expr {0.4 * $ptp_period}]  [get_ports {scan_out[8]}]
set_output_delay {*}$ptp_outside  -min 0.0                         [get_ports {scan_out[8]}]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Each reset is clocked by its own domain only so that no port lacks an
# input delay. Assertion is asynchronous and release is resynchronized, so
# the path to the synchronizers is bounded by the domain's period instead of
# the recovery check.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ptp  0.0 [get_ports rst_ptp_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
# The core reset also runs raw along the strip to each partition's own
# synchronizer. Its bound stays one core period, so every level takes the
# release in the same cycle or the next, as the release count of the
# specification assumes. A longer bound would still see every assertion,
# which lasts at least 160 ns, but could let the far partition leave reset
# a cycle later. The layout drives this net on a line of repeaters.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The PTP reset, bounded by its domain's period for the same reason.
set_max_delay $ptp_period -ignore_clock_latency -from [get_ports rst_ptp_n]
# The ring reset, bounded by its domain's period for the same reason.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
# Removal has no meaning for an asynchronous reset that is resynchronized.
set_false_path -hold -from [get_ports {rst_core_n rst_ptp_n rst_ring_n}]

# --------------------------------------------------------------------------
# Crossing from clk_ptp to clk_core
# --------------------------------------------------------------------------

# The clocks are asynchronous. The captured time of day is held stable under
# a synchronized handshake, so each path is bounded by the faster clock's
# period (clk_core): held data then settles before the synchronized request
# that qualifies it is sampled two cycles later.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ptp] -to [get_clocks clk_core]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_ptp] -to [get_clocks clk_core]

# --------------------------------------------------------------------------
# Crossings between clk_core and clk_ring
# --------------------------------------------------------------------------

# The ring node's requests cross by two-flop synchronizers with their held
# fields, bounded by the faster clock's period (clk_core) for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The same bound for responses from the core domain to the ring domain.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# --------------------------------------------------------------------------
# Derates and design rules
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition 1.2 [current_design]
set_max_transition 0.6 -clock_path [all_clocks]
set_max_fanout 8 [current_design]
