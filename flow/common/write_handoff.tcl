# ------------------------------------------------------------------
# write_handoff.tcl  Netlists and constraints of a routed level
# ------------------------------------------------------------------

source [file join [file dirname [info script]] procs.tcl]
start_level [setting_from_env LEVEL part]
set corner [setting_from_env CORNER slow]
read_views $corner
load_stage final

# ==================================================================
# Netlists
# ==================================================================
set netlist [setting_from_env HANDOFF_NETLIST ""]
if {$netlist ne ""} {
    write_verilog $netlist
    write_verilog -include_pwr_gnd [setting_from_env HANDOFF_POWER_NETLIST ""]
}

# ==================================================================
# Constraints of one mode and corner
# ==================================================================
# The parasitics are read first, because the port budgets take the mean
# clock arrival of this corner when the constraints are read. FUNC_SDC
# names the mode's file.
set constraints [setting_from_env HANDOFF_SDC ""]
if {$constraints ne ""} {
    set parasitics [setting_from_env HANDOFF_SPEF ""]
    require_file $parasitics "parasitics of the $corner corner"
    read_spef $parasitics
    read_func_sdc_propagated
    write_sdc -no_timestamp $constraints
}
