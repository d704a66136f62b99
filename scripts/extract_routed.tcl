# Nominal OpenRCX extraction of the routed block with the PDK's rules

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $def_file

# Metal fill
# The extractor ignores the database's fill shapes but sees the wires of a
# special net, so the list goes in as one grounded net. Floating fill couples
# less than that, so the figures are pessimistic. The database is not written.
proc fail {message} {
    puts "FILL FAIL: $message"
    exit 1
}

proc load_fill {file_name} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    if {[catch {open $file_name} source]} {
        fail "cannot read the fill list $file_name"
    }
    set net [odb::dbNet_create $block fill_ground]
    if {$net eq "NULL"} {
        fail "the design already has a net fill_ground"
    }
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set count 0
    set line_number 0
    while {[gets $source line] >= 0} {
        incr line_number
        if {[string trim $line] eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != 5} {
            fail "$file_name:$line_number is not a layer and four coordinates: $line"
        }
        lassign $words name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            fail "$file_name:$line_number names no routing layer: $name"
        }
        foreach value [list $x1 $y1 $x2 $y2] {
            if {![string is entier -strict $value]} {
                fail "$file_name:$line_number has a coordinate that is not an integer: $value"
            }
        }
        if {$x2 <= $x1 || $y2 <= $y1} {
            fail "$file_name:$line_number is not a rectangle with x1 < x2 and y1 < y2: $line"
        }
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
        dict incr layers $name
        incr count
    }
    close $source
    if {$count == 0} {
        fail "the fill list $file_name holds no rectangles"
    }
    puts "fill: $count rectangles as net fill_ground ([join [lmap {name number} $layers {list $name $number}] {, }])"
}

if {[info exists ::env(CHECK_FILL)] && $::env(CHECK_FILL) ne ""} {
    load_fill $::env(CHECK_FILL)
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $spef_file

# Slow and fast copies
# They are scaled as the flow scales its own, with the factors of the
# technology set-up. That set-up and the flow's timing script need libraries
# to be sourced whole, so the factor table and the scaling proc are taken
# from them as written.
proc flow_command {file_name pattern} {
    set source [open $file_name]
    set text [read $source]
    close $source
    if {![regexp $pattern $text command]} {
        error "$file_name has no command matching $pattern"
    }
    return $command
}

if {[info exists ::env(CHECK_TECH)] && $::env(CHECK_TECH) ne ""} {
    eval [flow_command $::env(CHECK_TECH) {array set tech \{.*?\n\}}]
    eval [flow_command flow/timing.tcl {proc write_scaled_spef .*?\n\}\n}]
    set spef_base [file rootname $spef_file]
    foreach corner {slow fast} {
        write_scaled_spef $spef_file ${spef_base}_$corner.spef $tech(rc_scale,$corner)
    }
}
