# The hand-off LEF as the chip's layout tool reads it, with the kit's technology

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top $::env(HANDOFF_TOP)
set table_name $::env(HANDOFF_TABLE)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "$::env(HANDOFF_LEF) holds no macro $top"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $::units}]
    }
}

set table [open $table_name.tmp w]
puts $table "SIZE [format %.3f [expr {double([$master getWidth]) / $units}]] [format %.3f [expr {double([$master getHeight]) / $units}]]"
puts $table "CLASS [$master getType]"

foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $table "SPACING [$layer getName] [format %.3f [expr {double([$layer getSpacing]) / $units}]]"
    }
}

foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $table "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [microns $box]"
            incr shapes
        }
    }
    if {$shapes == 0} {
        error "pin [$mterm getName] has no shape"
    }
}

foreach box [$master getObstructions] {
    puts $table "OBS [[$box getTechLayer] getName] [microns $box]"
}
puts $table END
close $table
file rename -force $table_name.tmp $table_name
puts "wrote $table_name"
