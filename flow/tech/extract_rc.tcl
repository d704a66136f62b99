# Per-layer wire R and C of IHP SG13G2 from an OpenRCX extraction of test bundles

set kit $::env(PDK_ROOT)/ihp-sg13g2
set out $::env(TECH_DIR)
set rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set tech [[ord::get_db] getTech]

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers $layer }
}

# Test structure
# Each routing layer gets two bundles of seven wires, 100 um long at the layer's width: one on
# every routing track and one on every second track. The layers below and above cross each
# bundle on every fourth track of their own, as in a lightly used routed block. Metal1 crosses
# on every track instead, because the cells' own pins and rails cover most of the Metal1
# under a routed Metal2 wire. Only the middle wire of a bundle is measured.
set length 100.0
set bundle 7
set nets {}
set pins {}

proc add_wire {name layer x1 y1 x2 y2} {
    global nets pins
    set half [expr {[$layer getWidth] / 2}]
    set start "[expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]"
    set end "[expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]"
    lappend nets "- $name ( PIN ${name}_a ) ( PIN ${name}_b ) + ROUTED [$layer getName] ( $start ) ( $end ) ;"
    foreach side {a b} place [list $start $end] {
        lappend pins "- ${name}_$side + NET $name + DIRECTION INPUT + USE SIGNAL + LAYER [$layer getName] ( -$half -$half ) ( $half $half ) + PLACED ( $place ) N ;"
    }
}

set origin 0.0
foreach layer $layers {
    set index [lsearch $layers $layer]
    set name [$layer getName]
    set pitch [expr {[$layer getPitch] / 1000.0}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    foreach spread {1 2} {
        set first [expr {20.0 - $pitch * $spread}]
        set last [expr {20.0 + $bundle * $pitch * $spread}]
        for {set k 0} {$k < $bundle} {incr k} {
            set across [expr {20.0 + $k * $pitch * $spread}]
            set along [list [expr {$origin + 20.0}] [expr {$origin + 20.0 + $length}]]
            if {$horizontal} {
                add_wire ${name}_${spread}_$k $layer [lindex $along 0] $across [lindex $along 1] $across
            } else {
                add_wire ${name}_${spread}_$k $layer [expr {$origin + $across}] 20.0 [expr {$origin + $across}] [expr {20.0 + $length}]
            }
        }
        foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
            if {$other < 0 || $other >= [llength $layers]} continue
            set cross [lindex $layers $other]
            set every [expr {[$cross getName] eq "Metal1" ? 1.0 : 4.0}]
            set step [expr {$every * [$cross getPitch] / 1000.0}]
            for {set k 0} {$k < int($length / $step)} {incr k} {
                set at [expr {20.0 + ($k + 0.5) * $step}]
                set label ${name}_${spread}_[$cross getName]_$k
                if {$horizontal} {
                    add_wire $label $cross [expr {$origin + $at}] $first [expr {$origin + $at}] $last
                } else {
                    add_wire $label $cross [expr {$origin + $first}] $at [expr {$origin + $last}] $at
                }
            }
        }
        set origin [expr {$origin + 160.0}]
    }
}

set def [open $out/rc_pattern.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN rc_pattern ;\nUNITS DISTANCE MICRONS 1000 ;"
puts $def "DIEAREA ( 0 0 ) ( [expr {round($origin * 1000)}] 120000 ) ;"
puts $def "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
puts $def "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
close $def
read_def $out/rc_pattern.def

# Extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $out/rc_pattern.spef

# Middle wire of each bundle
set spef [open $out/rc_pattern.spef]
set text [read $spef]
close $spef
set names {}
foreach {line index net} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    dict set names *$index $net
}
set measured {}
foreach {block id total body} [regexp -all -inline {\*D_NET (\S+?) (\S+?)\n(.*?)\*END} $text] {
    set net [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
    if {![regexp {^(\w+?)_([12])_3$} $net -> layer spread]} continue
    set ohms 0.0
    foreach line [split [lindex [split [string map {*RES \x01} $body] \x01] 1] \n] {
        if {[llength $line] == 4} { set ohms [expr {$ohms + [lindex $line 3]}] }
    }
    dict set measured $layer $spread [list [expr {$ohms / $length}] [expr {$total * 1000.0 / $length}]]
}

set table [open $out/layer_rc.txt w]
puts $table "# layer ohm_per_um ff_per_um_every_track ff_per_um_every_second_track"
foreach layer $layers {
    set name [$layer getName]
    lassign [dict get $measured $name 1] ohms full
    lassign [dict get $measured $name 2] - sparse
    puts $table [format "%-10s %.5f %.5f %.5f" $name $ohms $full $sparse]
}
# Cut layers
# The rules file holds no via resistance. OpenRCX takes each cut's from the technology LEF, so
# the table does too.
puts $table "# cut ohm"
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getRoutingLevel] == 0 && [$layer getNumber] > [[lindex $layers 0] getNumber]} {
        puts $table [format "%-10s %.3f" [$layer getName] [$layer getResistance]]
    }
}
close $table
