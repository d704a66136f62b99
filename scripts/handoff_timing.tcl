# Port slacks of the hand-off block, flat or through its timing model

set corner $::env(CORNER)
set table_name $::env(TIMING_TABLE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set sram_names {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

# Libraries of the corner alone
if {[info exists ::env(TIMING_MODEL)]} {
    read_liberty $::env(TIMING_MODEL)
} else {
    read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
    read_liberty $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $sram_names $corner].lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
}

proc worst_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.4f $worst]
}

set table [open $table_name.tmp w]
puts $table "CORNER $corner"
puts $table "WORST setup [worst_slack max]"
puts $table "WORST hold [worst_slack min]"

foreach port [all_inputs -no_clocks] {
    puts $table "PORT [get_full_name $port] input [worst_slack max -from $port] [worst_slack min -from $port]"
}
foreach port [all_outputs] {
    puts $table "PORT [get_full_name $port] output [worst_slack max -to $port] [worst_slack min -to $port]"
}
# Clock arrival at the registers, which the port budgets count from
if {![info exists ::env(TIMING_MODEL)]} {
    foreach clock [all_clocks] {
        set early {}
        set late {}
        foreach pin [all_registers -clock_pins -rise_clock $clock] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        if {[llength $early] == 0 || "" in $early || "" in $late} {
            error "no clock arrival at the registers of [get_name $clock]"
        }
        set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
        puts $table [format "LATENCY %s %d %.4f %.4f %.4f" [get_name $clock] [llength $early] \
            [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
    }
}
puts $table END
close $table
file rename -force $table_name.tmp $table_name
puts "wrote $table_name"
