# Floorplan and scan targets, checked on the placed design and the settings

if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

read_db build/layout/3_place.odb

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc overlaps {box area} {
    lassign $area x_min y_min x_max y_max
    expr {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]}
}

# Die ratio
set ratio [expr {double([$die dx]) / [$die dy]}]
check {$ratio >= 1.59 && $ratio <= 1.61} [format "die ratio %.4f within 1.59 to 1.61" $ratio]

# Utilization at the start, from the floorplan before any repair
set cell_area 0.0
set def [open build/layout/1_floorplan.def]
set in_components 0
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
close $def
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
check {abs($utilization - 54.0) <= 3.0} [format "utilization at the start %.1f%% within 3 points of 54%%" $utilization]

# Routing layers
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
check {[lindex $signal_layers 1] eq "Metal5" && [lindex $signal_layers 0] in $allowed} \
    "signal layers in the settings $signal_layers end on Metal5"
check {$top_layer eq [lindex $signal_layers 1] && $bottom_layer eq [lindex $signal_layers 0]} \
    "signal layers in the design $bottom_layer to $top_layer follow the settings"
set high_pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} {
                lappend high_pins [$port getName]
            }
        }
    }
}
check {[llength $high_pins] == 0} "signal pins on Metal1 to Metal5 ([llength $high_pins] above)"

# SRAM bands
set srams {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend srams $inst
    }
}
check {[llength $srams] == 8} "[llength $srams] SRAMs placed"
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set facing {}
foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    set pins_box ""
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pins_box [list [$pin_box yMin] [$pin_box yMax]]
        break
    }
    lassign $pins_box pin_low pin_high
    if {$pin_low == [$box yMin]} {
        set pin_edge [$box yMin]
        set faces south
        set back_edge [$box yMax]
    } elseif {$pin_high == [$box yMax]} {
        set pin_edge [$box yMax]
        set faces north
        set back_edge [$box yMin]
    } else {
        set faces sideways
        set pin_edge 0
        set back_edge 0
    }
    dict set facing $name [list $faces $pin_edge $back_edge $box]

    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match $south_band_pattern $name]} {
        check {$centre_y < $middle_y} "$name in the south band"
    } elseif {[string match $north_band_pattern $name]} {
        check {$centre_y > $middle_y} "$name in the north band"
    } else {
        check 0 "$name belongs to a band"
    }
}

# Each SRAM's pins face another SRAM's pins across the channel, and of
# each such pair one sits on the core edge.
set channel_low [expr {round($sram_channel * $dbu)}]
set channel_high [expr {$channel_low + 4 * $dbu}]
dict for {name entry} $facing {
    lassign $entry faces pin_edge back_edge box
    set partner ""
    set on_edge 0
    dict for {other other_entry} $facing {
        lassign $other_entry other_faces other_edge other_back other_box
        if {$other eq $name || [$box xMin] != [$other_box xMin]} continue
        set gap [expr {$faces eq "north" ? $other_edge - $pin_edge : $pin_edge - $other_edge}]
        if {$other_faces ne $faces && $gap >= $channel_low && $gap <= $channel_high} {
            set partner $other
            set on_edge [expr {$back_edge == [$core yMin] || $back_edge == [$core yMax]
                               || $other_back == [$core yMin] || $other_back == [$core yMax]}]
        }
    }
    check {$partner ne "" && $on_edge} "$name pins face $partner across the channel ($faces)"
}

# Keep-outs
set halo_x [expr {round($sram_halo_x * $dbu)}]
set halo_y [expr {round($sram_halo_y * $dbu)}]
set keep_outs {}
foreach sram $srams {
    set box [$sram getBBox]
    lappend keep_outs [list \
        [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} {
            lappend intruders [$inst getName]
        }
    }
}
check {[llength $intruders] == 0} "no cell inside an SRAM keep-out ([llength $intruders] found)"

# Pin sides
set die_width [$die xMax]
set die_height [$die yMax]
set band_east_end 0
foreach sram $srams {
    set band_east_end [expr {max($band_east_end, [[$sram getBBox] xMax])}]
}
set misplaced {}
set unmatched {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set side ""
    foreach {pattern pattern_side} $pin_sides {
        if {[string match $pattern $name]} {
            set side $pattern_side
            break
        }
    }
    if {$side eq ""} {
        lappend unmatched $name
        continue
    }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch -- $side {
        {left lower}    {set ok [expr {[$box xMin] == 0 && $y <= $die_height / 2}]}
        {left upper}    {set ok [expr {[$box xMin] == 0 && $y >= $die_height / 2}]}
        {right lower}   {set ok [expr {[$box xMax] == $die_width && $y <= $die_height / 2}]}
        {right upper}   {set ok [expr {[$box xMax] == $die_width && $y >= $die_height / 2}]}
        {top east}      {set ok [expr {[$box yMax] == $die_height && $x >= $band_east_end}]}
        {bottom middle} {set ok [expr {[$box yMin] == 0 && $x >= $die_width / 3 && $x <= 2 * $die_width / 3}]}
        default         {set ok 0}
    }
    if {!$ok} {
        lappend misplaced "$name ($side)"
    }
}
check {[llength $unmatched] == 0} "every port has a side ([llength $unmatched] without)"
check {[llength $misplaced] == 0} "every pin on its side ([llength $misplaced] elsewhere[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"

# Scan chains
set scan_masters [dict values $scan_twins]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            sg13g2_slgcp_* - sg13g2_lgcp_* {set through CLK}
            sg13g2_mux2_* {set through A0}
            sg13g2_buf_* - sg13g2_inv_* {set through A}
            default {break}
        }
        set net [[$inst findITerm $through] getNet]
    }
    return ""
}

# Loads of a net, seen through buffers and inverters
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads $inst
        } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
            set output [$inst findITerm [expr {[string match sg13g2_buf_* $master_name] ? "X" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$output getNet]]
            }
        }
    }
    return $loads
}

proc reaches_port {net port_name} {
    foreach port [$net getBTerms] {
        if {[$port getName] eq $port_name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
            set output [$inst findITerm [expr {[string match sg13g2_buf_* $master_name] ? "X" : "Y"}]]
            if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $port_name]} {
                return 1
            }
        }
    }
    return 0
}

set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master_name]} {
        incr plain_flops
    } elseif {$master_name in $scan_masters} {
        incr scan_flops
    }
}
check {$plain_flops == 0} "every flop is a scan flop ($plain_flops plain, $scan_flops scan)"

check {$scan_chain_count == 8} "eight chains in the settings ($scan_chain_count)"
set chained 0
set port_count 0
foreach port [$block getBTerms] {
    if {[string match "scan_in*" [$port getName]]} {
        incr port_count
    }
}
check {$port_count == 8} "eight scan inputs in the design ($port_count)"
for {set index 0} {$index < $port_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set roots {}
    set length 0
    set last ""
    set broken ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            set broken "[llength $loads] scan loads on [$net getName]"
            break
        }
        set flop [lindex $loads 0]
        set root [clock_root [$flop findITerm CLK]]
        if {$root ni $roots} {
            lappend roots $root
        }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            set broken "chain stops at [$flop getName]"
            break
        }
    }
    incr chained $length
    check {$broken eq "" && $last ne "" && [reaches_port $net "scan_out\[$index\]"]} \
        "chain $index runs from scan_in\[$index\] through $length flops to scan_out\[$index\][expr {$broken eq "" ? "" : " ($broken)"}]"
    check {[llength $roots] == 1 && [lindex $roots 0] in $clock_roots} \
        "chain $index within one clock root ($roots)"

    # The last flop of a chain is no first stage of a crossing
    if {$last ne ""} {
        set source_net [[$last findITerm D] getNet]
        set source_root ""
        while {$source_net ne "NULL"} {
            set driver [driver_of $source_net]
            if {$driver eq ""} break
            set inst [$driver getInst]
            set master_name [[$inst getMaster] getName]
            if {$master_name in $scan_masters} {
                set source_root [clock_root [$inst findITerm CLK]]
                break
            }
            if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} break
            set source_net [[$inst findITerm A] getNet]
        }
        check {$source_root eq "" || $source_root in $roots} \
            "chain $index ends on [$last getName], which takes no data from another clock root"
    }
}
check {$chained == $scan_flops} "the chains hold every scan flop ($chained of $scan_flops)"

puts "$failures failures"
if {$failures > 0} {
    exit 1
}
