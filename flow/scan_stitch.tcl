# Scan chains by location, each within one clock root

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walks from a clock pin through buffers, clock gates and the root muxes
# back to the clock port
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

# The flop behind a data pin, through buffers and inverters only
proc source_flop {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $::scan_masters} {
            return $inst
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
                && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows of the given height, alternately left to right and right to left
proc serpentine {flops row_height upward} {
    set keyed {}
    foreach flop $flops {
        lassign [center $flop] x y
        lappend keyed [list [expr {$y / $row_height}] $x $flop]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    set result {}
    set forward 1
    set previous ""
    foreach entry [lsort -integer -index 0 $order [lsort -integer -index 1 $keyed]] {
        set row [lindex $entry 0]
        if {$row ne $previous} {
            if {$previous ne ""} {
                lappend result {*}[expr {$forward ? $row_flops : [lreverse $row_flops]}]
                set forward [expr {!$forward}]
            }
            set row_flops {}
            set previous $row
        }
        lappend row_flops [lindex $entry 2]
    }
    if {$previous ne ""} {
        lappend result {*}[expr {$forward ? $row_flops : [lreverse $row_flops]}]
    }
    return $result
}

# Flops by clock root
set flops_by_root [dict create]
foreach root $clock_roots {
    dict set flops_by_root $root {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops_by_root $root]} {
        error "flop [$inst getName] is clocked from '$root', which is no clock root"
    }
    dict lappend flops_by_root $root $inst
}
set flop_count 0
dict for {root flops} $flops_by_root {
    incr flop_count [llength $flops]
}

# Chains per root in proportion to its flops, at least one each
set chains_by_root [dict create]
set largest_root ""
set assigned 0
dict for {root flops} $flops_by_root {
    set count [expr {max(1, round(double([llength $flops]) * $scan_chain_count / $flop_count))}]
    dict set chains_by_root $root $count
    incr assigned $count
    if {$largest_root eq "" || [llength $flops] > [llength [dict get $flops_by_root $largest_root]]} {
        set largest_root $root
    }
}
dict incr chains_by_root $largest_root [expr {$scan_chain_count - $assigned}]

# Each root's flops are cut into upright slabs of equal count. A chain runs
# up the west half of its slab and back down the east half, so both of its
# ends come out near the scan pins on the south edge.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chains {}
dict for {root flops} $flops_by_root {
    set count [dict get $chains_by_root $root]
    set keyed [lmap flop $flops {list [lindex [center $flop] 0] $flop}]
    set by_x [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $by_x] / $count}]
        set last [expr {($chain + 1) * [llength $by_x] / $count - 1}]
        set slab [lrange $by_x $first $last]
        set half [expr {[llength $slab] / 2}]
        set west [lrange $slab 0 [expr {$half - 1}]]
        set east [lrange $slab $half end]

        set xs [lmap flop $slab {lindex [center $flop] 0}]
        set ys [lmap flop $slab {lindex [center $flop] 1}]
        set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu)
                        * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
        set row_height [expr {max(4 * $dbu, int(sqrt(3.0 * $area / [llength $slab])))}]
        set order [concat [serpentine $west $row_height 1] [serpentine $east $row_height 0]]

        # A synchroniser's first stage never ends a chain
        set end [expr {[llength $order] - 1}]
        while {$end >= 0} {
            set flop [lindex $order $end]
            set source [source_flop [$flop findITerm D]]
            if {$source eq "" || [clock_root [$source findITerm CLK]] eq $root} break
            incr end -1
        }
        if {$end < 0} {
            error "every flop of a $root chain is the first stage of a crossing"
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        lappend chains [list $root $order]
    }
}

# Chains take the scan ports in order from west to east
set keyed [lmap chain $chains {list [lindex [center [lindex $chain 1 0]] 0] $chain}]
set chains [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set keyed {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend keyed [list [$box xMin] $index]
}
set port_indices [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

# Stitching
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach chain $chains index $port_indices {
    lassign $chain root order
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            $output connect $previous
        }
    }

    # Synthesis drives each scan output from a buffer on the tie-low net, or
    # from a tie cell of its own. The buffer takes the chain's last flop,
    # and a tie cell gives way to a new buffer.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver eq ""} {
        error "scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
        sg13g2_buf_* {
            set input [$inst findITerm A]
            $input disconnect
            $input connect $previous
        }
        sg13g2_tielo {
            if {[llength [$port_net getITerms]] > 1} {
                error "scan_out\[$index\] shares its tie cell with other loads"
            }
            $driver disconnect
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
            lassign [center [lindex $order end]] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $previous
            [$buffer findITerm X] connect $port_net
        }
        default {
            error "scan_out\[$index\] is driven by [$inst getName], neither a buffer nor a tie cell"
        }
    }
    puts "scan chain $index: [llength $order] flops on $root"
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
