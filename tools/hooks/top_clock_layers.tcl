# ------------------------------------------------------------------
# top_clock_layers.tcl  laypnr layer range for the top's clock trunks
# ------------------------------------------------------------------

# Sourced by the top's global route stage: laypnr keeps these nets to
# the range in global and detailed routing, pin access aside.
set_net_routing -layers $clock_min_layer-$clock_max_layer $clock_trunk_nets
puts "clock layers: [llength $clock_trunk_nets] nets kept to $clock_min_layer-$clock_max_layer"
