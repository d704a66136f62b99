# Abstract and parasitics of the final block for the chip

source flow/setup.tcl

read_db $layout_dir/7_final.odb
source flow/timing.tcl
source $tech_setup

set handoff_dir build/handoff
file mkdir $handoff_dir

# Obstructions
# The writer's obstructions follow the block's own shapes, so they leave
# gaps that the chip's router would use, and they also lie over the pins.
# Its pins and antenna figures are kept, and its obstructions are replaced:
# every layer from Metal1 to TopMetal1 is blocked whole but for a window
# round each pin on it, widened by the layer's largest spacing, because the
# chip's router takes the obstruction for a wide wire. TopMetal2 carries
# only the supply straps, which are the pins, so it gets no obstruction.
proc open_rectangles {die windows} {
    lassign $die die_x0 die_y0 die_x1 die_y1
    set edges [list $die_x0 $die_x1]
    foreach window $windows {
        lappend edges [lindex $window 0] [lindex $window 2]
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set covered {}
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$wx0 <= $x0 && $wx1 >= $x1} {
                lappend covered [list $wy0 $wy1]
            }
        }
        set y $die_y0
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span y0 y1
            if {$y0 > $y} {
                lappend rectangles [list $x0 $y $x1 $y0]
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $die_y1} {
            lappend rectangles [list $x0 $y $x1 $die_y1]
        }
    }
    return $rectangles
}

proc largest_spacing {layer} {
    set spacing [$layer getSpacing]
    foreach row [$layer getV55SpacingTable] {
        foreach value $row {
            set spacing [expr {max($spacing, $value)}]
        }
    }
    return $spacing
}

set block [ord::get_db_block]
set die_box [$block getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
set units [$block getDbUnitsPerMicron]
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

set windows [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            if {$name ni $blocked_layers} continue
            set grow [largest_spacing $layer]
            dict lappend windows $name [list \
                [expr {max([lindex $die 0], [$box xMin] - $grow)}] \
                [expr {max([lindex $die 1], [$box yMin] - $grow)}] \
                [expr {min([lindex $die 2], [$box xMax] + $grow)}] \
                [expr {min([lindex $die 3], [$box yMax] + $grow)}]]
        }
    }
}

write_abstract_lef $handoff_dir/cheddar_mac_shapes.lef

set source [open $handoff_dir/cheddar_mac_shapes.lef]
set target [open $handoff_dir/cheddar_mac.lef w]
set skipping 0
set replaced 0
while {[gets $source line] >= 0} {
    if {$line eq "  OBS"} {
        set skipping 1
        set replaced 1
        puts $target $line
        foreach name $blocked_layers {
            puts $target "    LAYER $name ;"
            set pin_windows [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]
            foreach rectangle [open_rectangles $die $pin_windows] {
                puts $target "     RECT [join [lmap value $rectangle {format %.3f [expr {double($value) / $units}]}]] ;"
            }
        }
        puts $target "  END"
        continue
    }
    if {$skipping} {
        if {[string match "END *" $line]} {
            set skipping 0
            puts $target $line
        }
        continue
    }
    puts $target $line
}
close $source
close $target
file delete $handoff_dir/cheddar_mac_shapes.lef
if {!$replaced} {
    error "the abstract has no OBS section to replace"
}

# Parasitics
# Each corner is the nominal OpenRCX extraction that sign-off also times,
# with its capacitance scaled as sign-off scales it. The router's own
# extraction read 0.13 ns worse setup slack at the slow corner.
foreach corner {slow typical fast} {
    write_scaled_spef $layout_dir/7_final_rcx.spef $handoff_dir/cheddar_mac_$corner.spef \
        $tech(rc_scale,$corner)
}
