# ------------------------------------------------------------------
# bad_databases.tcl  Faulty partition databases for the own checks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. flow common procs.tcl]
start_level part
set source_odb [setting_from_env CHECK_ODB [stage_file final.odb]]
set out_dir [setting_from_env BAD_DIR build/checks/bad]
file mkdir $out_dir
require_file $source_odb "routed partition"


# ==================================================================
# Slow leaf
# ==================================================================
# One leaf buffer of clk_core becomes a delay cell with the same pins,
# which delays its flops by several hundred picoseconds.
read_db $source_odb
set leaf [[block] findInst clkbuf_leaf_0_clk_core]
if {$leaf eq "NULL"} {
    error "no leaf buffer clkbuf_leaf_0_clk_core"
}
set leaf_master [$leaf getMaster]
$leaf swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
write_db $out_dir/slow_leaf.odb
$leaf swapMaster $leaf_master

# ==================================================================
# Trunk without its rule
# ==================================================================
set trunk [[block] findNet clknet_0_clk_core]
if {$trunk eq "NULL"} {
    error "no trunk net clknet_0_clk_core"
}
set rule [$trunk getNonDefaultRule]
$trunk setNonDefaultRule NULL
write_db $out_dir/no_rule.odb
$trunk setNonDefaultRule $rule

# ==================================================================
# Narrow stub out of a wide wire
# ==================================================================
# A minimum-width Metal4 piece starts inside the longest upright wide
# piece of the trunk, at its middle, and runs 3 um out of it sideways, so
# it is only partly covered and lies far from any pin.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
$shapes begin [$trunk getWire]
set stub ""
set longest 0
while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal4"
        && [$shape getDY] > [$shape getDX] && [$shape getDY] > $longest} {
        set longest [$shape getDY]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set stub [list $x $y [expr {$x + 3 * [dbu]}] $y]
    }
}
if {$longest < 40 * [dbu]} {
    error "no upright Metal4 piece of 40 um on clknet_0_clk_core"
}
set scratch [odb::dbNet_create [block] narrow_stub_scratch]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $scratch]
$encoder newPath [[ord::get_db_tech] findLayer Metal4] ROUTED
$encoder addPoint {*}[lrange $stub 0 1]
$encoder addPoint {*}[lrange $stub 2 3]
$encoder end
[$trunk getWire] append [$scratch getWire]
odb::dbNet_destroy $scratch
write_db $out_dir/narrow_stub.odb

# ==================================================================
# Hold repair over its share
# ==================================================================
# Unplaced delay cells named as the repair names them, enough to pass
# 10 % of the cell area, and in a second copy the same cells under
# another name.
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {[um [$delay getWidth]] * [um [$delay getHeight]]}]
set count [expr {int(ceil(0.12 * [cell_area] / $delay_area))}]
set added {}
for {set k 0} {$k < $count} {incr k} {
    lappend added [odb::dbInst_create [block] $delay hold[expr {900000 + $k}]]
}
write_db $out_dir/hold_heavy.odb
foreach inst $added {
    odb::dbInst_destroy $inst
}
for {set k 0} {$k < 20} {incr k} {
    odb::dbInst_create [block] $delay delay_cell_$k
}
write_db $out_dir/hold_unnamed.odb
puts "bad databases in $out_dir: slow_leaf, no_rule, narrow_stub, hold_heavy ($count delay cells), hold_unnamed"
