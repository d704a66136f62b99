# Clock skew and insertion delay by clock, one mode and corner a session

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set table_file $::env(CHECK_TABLE)
set signoff_dir [expr {[info exists ::env(CHECK_SIGNOFF)] ? $::env(CHECK_SIGNOFF) : "build/signoff/cheddar_mac"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$signoff_dir/layout/final.v"}]

# Limits of the functional trees at the slow corner, in ns. The other
# corners and scan_clk are reported only.
set skew_limit 0.15
set insertion_limit 1.5
set balance_limit 0.15

proc fail {message} {
    puts "CLOCK TREE FAIL: $message"
    exit 1
}

# Technology table alone, since the rest of the set-up needs a linked design
if {[catch {open build/tech/tech.tcl} channel]} {
    fail "no technology set-up: $channel"
}
set setup [read $channel]
close $channel
if {![regexp {array set tech \{(.*?)\n\}} $setup -> table]} {
    fail "build/tech/tech.tcl holds no tech array"
}
array set tech $table

set spefs [glob -nocomplain $signoff_dir/parasitics/*[string range $corner 0 2]*.spef]
if {[info exists ::env(CHECK_NO_PARASITICS)]} {
    set spefs {}
} elseif {[llength $spefs] != 1} {
    fail "$mode $corner: [llength $spefs] sign-off parasitics files for the corner in $signoff_dir/parasitics"
}
if {![file exists $netlist]} {
    fail "$mode $corner: no netlist $netlist"
}

set loading {
    foreach library $tech(lib,$corner) {
        read_liberty $library
    }
    read_verilog $netlist
    link_design cheddar_mac
    set ::clock_tree_built 1
    read_sdc constraints/cheddar_mac_$mode.sdc
    foreach spef $spefs {
        read_spef $spef
    }
    report_tns
}
if {[catch $loading error]} {
    fail "$mode $corner: $error"
}

# Late arrival at the clock pin of every rising-edge register, less the
# clock's own edge. Clock gates are part of the tree, and SRAMs are listed
# apart because their read paths may want them early.
if {![file exists $table_file]} {
    set channel [open $table_file w]
    puts $channel "# mode corner clock sinks min_ns mean_ns max_ns skew_ns sram_min_ns sram_max_ns"
    close $channel
}
set failures {}
set means [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set flops {}
    set srams {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set latency [expr {[get_property $pin arrival_max_rise] - $edge}]
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend srams $latency
        } else {
            lappend flops $latency
        }
    }
    if {[llength $flops] == 0} {
        fail "$mode $corner: $name reaches no register"
    }
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set skew [expr {$high - $low}]
    dict set means $name $mean
    set sram_range [expr {[llength $srams] ? [format "%7.3f %7.3f" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]] : "      -       -"}]
    set line [format "%-6s %-8s %-9s %6d %7.3f %7.3f %7.3f %7.3f %s" $mode $corner $name [llength $flops] $low $mean $high $skew $sram_range]
    set channel [open $table_file a]
    puts $channel $line
    close $channel
    puts $line

    if {$mode eq "func" && $corner eq "slow"} {
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew %.3f ns over %.2f" $name $skew $skew_limit]
        }
        if {$high > $insertion_limit} {
            lappend failures [format "%s insertion delay %.3f ns over %.2f" $name $high $insertion_limit]
        }
    }
}

# The core and register trees are timed against each other
if {$mode eq "func" && $corner eq "slow"} {
    if {![dict exists $means core_clk] || ![dict exists $means reg_clk]} {
        fail "$mode $corner: core_clk or reg_clk is missing"
    }
    set balance [expr {abs([dict get $means core_clk] - [dict get $means reg_clk])}]
    puts [format "mean insertion of core_clk and reg_clk %.3f ns apart" $balance]
    if {$balance > $balance_limit} {
        lappend failures [format "core_clk and reg_clk mean insertion %.3f ns apart, over %.2f" $balance $balance_limit]
    }
}

if {[llength $failures] > 0} {
    fail "$mode $corner: [join $failures {, }]"
}
puts "CLOCK TREE PASS: $mode $corner"
