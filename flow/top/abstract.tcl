# ------------------------------------------------------------------
# abstract.tcl  Top LEF and timing view of one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common procs.tcl]
start_level top
set corner [setting_from_env CORNER slow]
read_views $corner
load_stage final

# The view is written without port drivers, or the driver's delay
# would count into every arc. One corner per session, because with
# several loaded every view takes the slow clock-to-output. Each
# corner reads its own scaled parasitics, as sign-off does.
set views_without_drivers 1
read_func_sdc_propagated
set parasitics [stage_file parasitics/$corner.spef]
require_file $parasitics "parasitics of the $corner corner"
read_spef $parasitics

set view [stage_file shp_top_$cell_corner($corner).lib]
write_timing_model -library_name shp_top_$cell_corner($corner) -cell_name shp_top $view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [stage_file shp_top.lef]
}
