# Setup and hold of the final netlist on one extraction, one mode and one corner

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set result_file $::env(TIMING_RESULT)
set report_base [file rootname $result_file]
file delete $result_file

proc fail {message} {
    puts "FILL TIMING FAIL: $message"
    exit 1
}

foreach file_name [list {*}$::env(TIMING_LIBERTY) $::env(TIMING_NETLIST) $::env(TIMING_SPEF) $::env(TIMING_SDC)] {
    if {![file readable $file_name]} {
        fail "cannot read $file_name"
    }
}

# Design
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
foreach library $::env(TIMING_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(TIMING_NETLIST)
link_design cheddar_mac
read_spef $::env(TIMING_SPEF)

# Constraints
# The SDC takes its port budgets from the mean clock arrival, and a
# set_load after that is seen only once the SPEF is read again.
set ::clock_tree_built 1
if {[catch {source $::env(TIMING_SDC)} message]} {
    fail "$::env(TIMING_SDC): $message"
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(TIMING_SPEF)

# Every loaded net must carry its extraction
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts $annotation
set bare {}
set partial 0
foreach line [split $annotation \n] {
    if {[string match "Found *partially*" $line]} {
        set partial 1
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$partial} {
        lappend bare $name
        continue
    }
    if {[string match */* $name]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend bare $name
    }
}
if {[llength $bare] > 0} {
    fail "[llength $bare] loaded drivers lack all or part of their extraction, among them [lindex $bare 0]"
}

# Results
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_slack $hold_slack $setup_tns $hold_tns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no timed path in $mode at $corner"
    }
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout net} \
    -digits 4 > $report_base.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout net} \
    -digits 4 > $report_base.hold.rpt

# Nets of the worst setup paths, for the fill's capacitance
set path_file [open $report_base.paths.txt w]
set paths [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
foreach path [lrange $paths 0 19] {
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
    puts $path_file [format "%s %.4f %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] [join $nets]]
}
close $path_file

# Every setup endpoint, for the checkpoint slack correlation against timing with fill
set endpoint_file [open $report_base.endpoints.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    puts $endpoint_file [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $endpoint_file

set result [open $result_file w]
puts $result [format "%s %s setup %.6f %.6f hold %.6f %.6f" $mode $corner \
    $setup_slack $setup_tns $hold_slack $hold_tns]
close $result
puts [format "%s %s: setup %.4f ns (TNS %.4f), hold %.4f ns (TNS %.4f)" $mode $corner \
    $setup_slack $setup_tns $hold_slack $hold_tns]
