# Utilization at the start of the layout, cells and macros over the core

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/layout/1_floorplan.def"}]
set table_file $::env(CHECK_TABLE)
set target 54.0
set tolerance 3.0

proc fail {message} {
    puts "UTILIZATION FAIL: $message"
    exit 1
}

if {![file exists $def_file]} {
    fail "no floorplan $def_file"
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[catch {read_def $def_file} error]} {
    fail "cannot read $def_file: $error"
}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $square}]
if {$core_area <= 0} {
    fail "$def_file has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set channel [open $table_file w]
puts $channel "# item value"
puts $channel [format "cells %d" $cells]
puts $channel [format "cell_area_um2 %.0f" $cell_area]
puts $channel [format "macros %d" $macros]
puts $channel [format "macro_area_um2 %.0f" $macro_area]
puts $channel [format "core_area_um2 %.0f" $core_area]
puts $channel [format "utilization_pct %.2f" $utilization]
puts $channel [format "target_pct %.1f +- %.1f" $target $tolerance]
close $channel

if {abs($utilization - $target) > $tolerance} {
    fail [format "%.1f%% at the start (%s), target %.0f%% +- %.0f" $utilization $def_file $target $tolerance]
}
puts [format "UTILIZATION PASS: %.1f%% at the start, %d cells and %d macros on %.0f um2 of core, target %.0f%% +- %.0f" \
    $utilization $cells $macros $core_area $target $tolerance]
