# ==========================================================================
# synth.tcl
# gatesyn synthesis of one level on graded views
# ==========================================================================

set level   [lindex $argv 0]
set out_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth/$level"}]
file mkdir $out_dir

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
set grade_dir build/grade
read_liberty $grade_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach type {256x64 256x32 64x64 256x48} {
    read_liberty $grade_dir/RM_IHPSG13_1P_${type}_c2_bm_bist_slow_1p08V_125C.lib
}

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach type {256x64 256x32 64x64 256x48} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${type}_c2_bm_bist.lef
}

# Scan flops are swapped in after the floorplan, and the plain clock gate is
# left out so that every gate has its test enable.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# The design description lists the level's sources in order.
set handle [open designs/$level.json r]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
    error "designs/$level.json has no file list"
}
set sources {}
foreach {quoted name} [regexp -all -inline {"([^"]+)"} $file_list] {
    lappend sources $name
}
set resets {}
foreach {quoted port} [regexp -all -inline {"port"\s*:\s*"(rst_\w+)"} $design] {
    lappend resets $port
}

# The top holds the partitions as hardened blocks, as black boxes. Their
# timing view is not read: it exists only once a partition has been
# routed, so a build in a used folder read whatever view lay there, that
# of an earlier partition too, and gave another top netlist than a build
# from an empty folder, as the landing checks and release runs make.
if {$level eq "shp_top"} {
    read_rtl -top $level -blackbox shp_part {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Registers keep their names and polarity for the sign-off RTL comparison,
# and constant or equal registers stay.
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set_reset_inputs {*}$resets
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The partition's outline is solved from its cell area, so it is built at
# high effort, which also builds at medium effort and keeps the better by
# the estimate (FLOW-047): 1,086,090 um2 against 1,094,871 um2 at medium,
# with the clock met by the estimate either way. The top keeps the
# default effort.
set effort [expr {$level eq "shp_part" ? "high" : "medium"}]
synthesize -effort $effort -stages $out_dir/stages

report_results               > $out_dir/results.txt
report_estimate              > $out_dir/estimate.txt
report_cell_usage            > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record          $out_dir/registers.tsv
write_netlist                  $out_dir/synth.v
