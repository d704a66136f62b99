# Slew at every pin of the clock trees, one mode and corner a session

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set table_file $::env(CHECK_TABLE)
set signoff_dir [expr {[info exists ::env(CHECK_SIGNOFF)] ? $::env(CHECK_SIGNOFF) : "build/signoff/cheddar_mac"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$signoff_dir/layout/final.v"}]

proc fail {message} {
    puts "CLOCK SLEW FAIL: $message"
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
if {[llength $spefs] != 1} {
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
    if {[info exists ::env(CHECK_EXTRA_SDC)]} {
        read_sdc $::env(CHECK_EXTRA_SDC)
    }
    read_spef [lindex $spefs 0]
    report_tns
}
if {[catch $loading error]} {
    fail "$mode $corner: $error"
}

# Limits on clock paths, by clock, as the timer read them
set written [file join [file dirname $table_file] clock_slew_${mode}_$corner.sdc]
write_sdc $written
set channel [open $written]
set limits [dict create]
foreach line [split [read $channel] \n] {
    if {![string match "set_max_transition*-clock_path*" $line]} continue
    if {![regexp {\s([0-9.eE+-]+)\s+\[get_clocks \{([^\}]*)\}\]} $line -> limit names]} {
        fail "$mode $corner: cannot read '$line'"
    }
    foreach name $names {
        if {![dict exists $limits $name] || $limit < [dict get $limits $name]} {
            dict set limits $name $limit
        }
    }
}
close $channel

# Every pin that a clock reaches: buffers, gates, muxes and sinks
set count 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
            if {$over < 20} {
                puts [format "over: %s %.1f ps, limit %.1f ps on %s" [get_full_name $pin] \
                    [expr {$slew * 1000}] [expr {[dict get $limits $name] * 1000}] $name]
            }
            incr over
            break
        }
    }
}
if {$count == 0} {
    fail "$mode $corner: no pin is on a clock tree"
}

set limit_text [expr {[dict size $limits] ? [join [lmap {name limit} $limits {format "%s %.0f ps" $name [expr {$limit * 1000}]}] ", "] : "none"}]
if {![file exists $table_file]} {
    set channel [open $table_file w]
    puts $channel "# mode corner clock_pins worst_ps over_limit worst_pin limits"
    close $channel
}
set channel [open $table_file a]
puts $channel [format "%-6s %-8s %6d %8.1f %6d  %s  %s" $mode $corner $count [expr {$worst * 1000}] $over $worst_pin $limit_text]
close $channel

if {$over > 0} {
    fail [format "%s %s: %d of %d clock pins over their limit, worst %.1f ps at %s" $mode $corner $over $count [expr {$worst * 1000}] $worst_pin]
}
puts [format "CLOCK SLEW PASS: %s %s, %d clock pins, worst %.1f ps at %s, limits: %s" $mode $corner $count [expr {$worst * 1000}] $worst_pin $limit_text]
