# Spare cells of a one-pass tape-out database, after global placement

# A group of the plan's kinds goes to the centre of each unit's registers,
# where the legaliser finds it free sites. Gate inputs and the flops' data
# inputs are tied low, at most eight pins a tie cell, and outputs stay open.
# Spare flops are part of the scan plan: each is clocked from the ungated
# clock net that most of its unit's registers share, takes scan_en, has its reset
# tied high, and is stitched into a chain with the other flops. Gates and
# ties are kept from repair, flops are not, since the tree builder stops on
# a kept sink.
source $spare_plan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set fanout_limit 8

proc spare_center {insts} {
    set xs 0
    set ys 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}

proc spare_tie {name master_pin point} {
    lassign $master_pin master_name pin_name
    set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] ${name}_tie]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$tie findITerm $pin_name] connect $net
    $tie setLocation {*}$point
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    return $net
}

set spare_count 0
set spare_flop_count 0
foreach unit $spare_units {
    set registers {}
    set clock_nets {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]] || [[$inst getMaster] getName] ni [dict values $scan_twins]} continue
        lappend registers $inst
        dict incr clock_nets [[$inst findITerm CLK] getNet]
    }
    if {[llength $registers] == 0} {
        error "spare unit $unit has no registers"
    }
    set clock_net ""
    foreach {net count} [lsort -integer -decreasing -stride 2 -index 1 $clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match *_clock_mux.* [[$driver getInst] getName]]} {
            set clock_net $net
            break
        }
    }
    if {$clock_net eq ""} {
        error "spare unit $unit has no register on an ungated clock"
    }
    set point [spare_center $registers]
    set unit_name [string range $unit 2 end]
    set scale [expr {[dict exists $spare_group_scale $unit] ? [dict get $spare_group_scale $unit] : 1}]

    set low_pins {}
    set high_pins {}
    set gates {}
    foreach {master_name count} $spare_group {
        set kind [string range $master_name [string length sg13g2_] end]
        for {set index 0} {$index < $count * $scale} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${unit_name}_${kind}_$index"]
            $inst setLocation {*}$point
            $inst setPlacementStatus PLACED
            incr spare_count
            if {$master_name in [dict values $scan_twins]} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm SCD] connect [odb::dbNet_create $block "spare_${unit_name}_${kind}_${index}_q"]
                [$inst findITerm Q] connect [[$inst findITerm SCD] getNet]
                lappend low_pins [$inst findITerm D]
                lappend high_pins [$inst findITerm RESET_B]
                incr spare_flop_count
                continue
            }
            lappend gates $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                    lappend low_pins $iterm
                }
            }
        }
    }

    foreach {pins level tie} [list $low_pins low $tech(tie_low) $high_pins high $tech(tie_high)] {
        for {set start 0} {$start < [llength $pins]} {incr start $fanout_limit} {
            set net [spare_tie spare_${unit_name}_${level}_[expr {$start / $fanout_limit}] $tie $point]
            foreach iterm [lrange $pins $start [expr {$start + $fanout_limit - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
        }
    }
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
    puts "spares: $unit_name, [llength $low_pins] pins tied low and [llength $high_pins] high, flops on [$clock_net getName]"
}
puts "spares: $spare_count cells, $spare_flop_count of them flops on the chains"
