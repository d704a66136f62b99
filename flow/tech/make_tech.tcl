# Technology set-up of IHP SG13G2 for every layout stage, written to build/tech/

set kit $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(TECH_DIR)
set cells $kit/libs.ref/sg13g2_stdcell

define_corners typical fast
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_liberty -corner typical $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner fast $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Cell facts from the slow Liberty
set file [open $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty [read $file]
close $file
set latches {}
set three_state {}
set decaps {}
set ties {}
set gates {}
foreach body [lrange [split [string map {"\n  cell (" \x01} $liberty] \x01] 1 end] {
    regexp {^"?(\w+)"?\)} $body -> name
    if {[regexp {\n\s+latch \(} $body]} { lappend latches $name }
    if {[regexp {three_state} $body]} { lappend three_state $name }
    if {[regexp {is_decap_cell : true} $body]} { lappend decaps $name }
    if {[regexp {clock_gating_integrated_cell : "latch_posedge_precontrol"} $body]} { lappend gates $name }
    foreach {match pin value} [regexp -all -inline {pin \((\w+)\)[^\}]*?function : "([01])"} $body] {
        dict set ties $value [list $name $pin]
    }
}

# Platform's don't-use list
set file [open $platform/config.mk]
regexp {DONT_USE_CELLS \+= \\\n((?:[^\n]+\n)+)} [read $file] -> platform_list
close $file
set platform_dont_use [string map {\\ ""} $platform_list]

# Don't-use
# Latches and three-state drivers are barred on top of the platform's list. The design has
# neither, and a stray one would break the scan swap and the timing of both modes.
set dont_use [lsort -unique [concat $platform_dont_use $latches $three_state]]

# Fillers, widest first, without decap cells
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $decaps} {
            lappend fillers [list [$master getWidth] [$master getName]]
        }
    }
}
set fillers [lmap entry [lsort -integer -decreasing -index 0 $fillers] { lindex $entry 1 }]

# Wire values
# Routed wires on Metal2 and above mostly have free neighbouring tracks, so they take the
# bundle on every second track. Metal1 holds short pin-access pieces beside the cells' own
# Metal1 and takes the mean of the two bundles. Slow corners take the capacitance 12% higher
# and fast ones 12% lower.
# A block whose routed layer sits between the two bundles names the layer and
# the share of the way from the sparse to the full bundle in
# TECH_TRACK_SHARE, as measured by the layer fit of its routed nets.
set track_share [expr {[info exists ::env(TECH_TRACK_SHARE)] ? $::env(TECH_TRACK_SHARE) : ""}]
set file [open $out/layer_rc.txt]
set layer_rc {}
set via_rc {}
foreach line [split [read $file] \n] {
    if {[string match #* $line] || $line eq ""} continue
    if {[llength $line] == 4} {
        lassign $line layer ohms full sparse
        set capacitance [expr {$layer eq "Metal1" ? ($full + $sparse) / 2 : $sparse}]
        if {[dict exists $track_share $layer]} {
            set capacitance [expr {$sparse + [dict get $track_share $layer] * ($full - $sparse)}]
        }
        dict set layer_rc $layer [list [expr {$ohms / 1000.0}] [expr {$capacitance / 1000.0}]]
    } else {
        dict set via_rc [lindex $line 0] [expr {[lindex $line 1] / 1000.0}]
    }
}
close $file
set scale {slow 1.12 typical 1.0 fast 0.88}
set signal_layers {Metal2 Metal3}
set clock_layers {Metal4 Metal5}

# Cell timing
# Buffers and inverters drive a leaf of the clock tree (8 clock pins and 100 um of clock wire)
# and delay cells a hold fix (20 fF), so the lists below rest on measured slews and delays.
set kind {}
set area {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name in $dont_use || [get_property $cell dont_use]} continue
    if {[$cell is_buffer]} { dict set kind $name buffer }
    if {[$cell is_inverter]} { dict set kind $name inverter }
    dict set area $name [get_property $cell area]
}
set candidates [lsort [dict keys $kind]]
set clock_pin 0.0
foreach pin [get_lib_pins sg13g2_*dfrbp*/CLK] {
    set clock_pin [expr {max($clock_pin, [get_property $pin capacitance])}]
}
set clock_wire [expr {([lindex [dict get $layer_rc Metal4] 1] + [lindex [dict get $layer_rc Metal5] 1]) / 2}]
set leaf_load [expr {8 * $clock_pin + 100 * $clock_wire}]

set netlist [open $out/cell_timing.v w]
puts $netlist "module cell_timing (input a, output [join [lmap name $candidates {string cat o_$name}] {, }]);"
foreach name $candidates {
    set master [[ord::get_db] findMaster $name]
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set [string tolower [$term getIoType]] [$term getName]
    }
    puts $netlist "  $name u_$name (.${input}(a), .${output}(o_$name));"
}
puts $netlist "endmodule"
close $netlist
read_verilog $out/cell_timing.v
link_design cell_timing
create_clock -name clock -period 10
set_input_delay 0 -clock clock [get_ports a]
set_output_delay 0 -clock clock [all_outputs]
set_input_transition 0.1 [get_ports a]

proc worst_at {port corner field} {
    set worst 0.0
    foreach edge {rise fall} {
        with_output_to_variable text {report_checks -to [get_ports $port] -${edge}_to [get_ports $port] -corner $corner -fields slew -digits 4}
        if {[regexp -line "^\\s*(\[0-9.\]+)\\s+\[0-9.\]+\\s+(\[0-9.\]+)\\s+\[v^\]\\s+$port \\(out\\)" $text -> slew arrival]} {
            set worst [expr {max($worst, [set $field])}]
        }
    }
    return $worst
}

set_load $leaf_load [all_outputs]
set leaf_slew {}
foreach name $candidates { dict set leaf_slew $name [worst_at o_$name typical slew] }
set_load 0.020 [all_outputs]
set hold_delay {}
foreach name $candidates { dict set hold_delay $name [worst_at o_$name fast arrival] }

# Clock tree cells
# A leaf must stay under half of the sign-off's 150 ps clock-pin slew at typical, to leave the
# other half for the wire to the farthest pin.
set clock_buffers {}
set clock_inverters {}
foreach name $candidates {
    if {[string match *dlygate* $name] || [dict get $leaf_slew $name] > 0.075} continue
    if {[dict get $kind $name] eq "buffer"} { lappend clock_buffers $name } else { lappend clock_inverters $name }
}
set root [lindex [lsort -real -index 1 [lmap name $clock_buffers { list $name [dict get $leaf_slew $name] }]] 0 0]

# Hold buffers
# The delay cells, and the smallest buffer for the last few picoseconds, longest delay first.
set smallest {}
set hold {}
foreach name $candidates {
    if {[dict get $kind $name] ne "buffer"} continue
    if {$smallest eq "" || [dict get $area $name] < [dict get $area $smallest]} { set smallest $name }
    if {[string match *dlygate* $name]} { lappend hold [list $name [dict get $hold_delay $name]] }
}
lappend hold [list $smallest [dict get $hold_delay $smallest]]
set hold_buffers [lmap entry [lsort -real -decreasing -index 1 $hold] { lindex $entry 0 }]

# Setup margin per stage
# Each covers what that checkpoint cannot see yet of the sign-off timing, in ns.
# Global route times on the placement estimate, as the clock tree does, so
# it keeps the clock tree's margin. Placement's 0.45 ns covers the largest
# gap measured at its checkpoint on release 2.0's first one-pass layout
# (0.442 ns), once clock-gate enables were timed against the gate's early
# clock.
set margins {place 0.45 cts 0.25 grt 0.25 drt 0.08 eco 0.04}

# Lists
foreach {name items} [list dont_use $dont_use clock_buffers $clock_buffers clock_inverters $clock_inverters \
                          hold_buffers $hold_buffers fillers $fillers] {
    set file [open $out/$name.txt w]
    puts $file [join $items \n]
    close $file
}
set file [open $out/ties.txt w]
puts $file "[dict get $ties 1]\n[dict get $ties 0]"
close $file
set file [open $out/clock_gate.txt w]
puts $file [lindex $gates 0]
close $file

# Wire values of the slow corner alone, for tools that time one corner
set file [open $out/wire_rc.tcl w]
dict for {layer values} $layer_rc {
    puts $file [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" $layer [lindex $values 0] [expr {[lindex $values 1] * [dict get $scale slow]}]]
}
dict for {layer ohms} $via_rc { puts $file [format "set_layer_rc -via %s -resistance %.4e" $layer $ohms] }
puts $file "set_wire_rc -signal -layers {$signal_layers}\nset_wire_rc -clock -layers {$clock_layers}"
close $file

set file [open $out/cell_timing.txt w]
puts $file [format "# slew at typical into a leaf of %.1f fF, delay at fast into 20 fF" [expr {$leaf_load * 1000}]]
foreach name $candidates {
    puts $file [format "%-22s %6.1f ps %6.1f ps" $name [expr {[dict get $leaf_slew $name] * 1000}] [expr {[dict get $hold_delay $name] * 1000}]]
}
close $file

# tech.tcl
# The SRAM views come from the PDK itself. The platform's copy of the SRAM Liberty states the
# read data's capacitance limit in farads, a factor of 1e12 too small.
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
foreach {corner cell_corner sram_corner} {slow slow_1p08V_125C slow_1p08V_125C typical typ_1p20V_25C typ_1p20V_25C
                                          fast fast_1p32V_m40C fast_1p32V_m55C} {
    set libraries($corner) [list $cells/lib/sg13g2_stdcell_$cell_corner.lib $kit/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib]
}
set lefs [list $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef $kit/libs.ref/sg13g2_sram/lef/$sram.lef]
set file [open $out/tech.tcl w]
puts $file "# IHP SG13G2 set-up from flow/tech/make_tech.tcl, sourced after link_design\n"
puts $file "array set tech {"
foreach {key value} [list dont_use $dont_use clock_buffers $clock_buffers clock_inverters $clock_inverters \
                         clock_root_buffer $root clock_gate [lindex $gates 0] hold_buffers $hold_buffers \
                         tie_high [dict get $ties 1] tie_low [dict get $ties 0] fillers $fillers \
                         signal_layers $signal_layers clock_layers $clock_layers \
                         lib,slow $libraries(slow) lib,typical $libraries(typical) lib,fast $libraries(fast) lef $lefs] {
    puts $file "    $key {$value}"
}
dict for {stage margin} $margins { puts $file "    margin,$stage $margin" }
dict for {corner factor} $scale { puts $file "    rc_scale,$corner $factor" }
dict for {layer values} $layer_rc { puts $file [format "    rc,%s {%.4e %.4e}" $layer {*}$values] }
dict for {layer ohms} $via_rc { puts $file [format "    rc,%s %.4e" $layer $ohms] }
puts $file "}\n"
puts $file {set_dont_use $tech(dont_use)

# Wires by corner
# Values are in kilohm and pF per um. A fast scene takes the min capacitance, a typical one the
# nominal, and every other scene the max, so a single scene is timed as the slow corner.
# Some timers give scene objects and others their names
set scenes {}
foreach scene [sta::scenes] {
    if {[catch {$scene name} name]} { set name $scene }
    lappend scenes $name
}
foreach scene $scenes {
    set corner [expr {[regexp -nocase {fast|min} $scene] ? "fast" : [regexp -nocase {typ|nom} $scene] ? "typical" : "slow"}]
    set where [expr {[llength $scenes] > 1 ? [list -corner $scene] : {}}]
    foreach name [array names tech rc,*] {
        set layer [string range $name 3 end]
        lassign $tech($name) resistance capacitance
        if {$capacitance eq ""} {
            set_layer_rc -via $layer -resistance $resistance {*}$where
        } else {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $tech(rc_scale,$corner)}] {*}$where
        }
    }
    set_wire_rc -signal -layers $tech(signal_layers) {*}$where
    set_wire_rc -clock -layers $tech(clock_layers) {*}$where
}}
close $file
