# ------------------------------------------------------------------
# extract_corners.tcl  Nominal parasitics of a routed level
# ------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]
start_level [setting_from_env LEVEL part]
set out_dir [file join $check_dir $level]
file mkdir $out_dir

foreach lef [lef_files] {
    require_input $lef "LEF view"
    read_lef $lef
}
read_db [routed_database]
use_lef_cut_resistance

# ==================================================================
# Extraction
# ==================================================================
# The kit's rules hold one nominal model. The corners are scaled from
# it afterwards by scale_spef.py.
set rules $platform_dir/rcx_patterns.rules
require_input $rules "extraction rules"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef [file join $out_dir nominal.spef]
puts "extracted $level: [file join $out_dir nominal.spef]"
