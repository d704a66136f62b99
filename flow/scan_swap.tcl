# Every flop to its scan twin

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable

    # SCD waits on the flop's own output until the chains are stitched by
    # location after global placement. A tie net here would pull every flop
    # towards one point in the placer.
    set output [[$twin findITerm Q] getNet]
    if {$output eq "NULL" && [$twin findITerm Q_N] ne "NULL"} {
        set output [[$twin findITerm Q_N] getNet]
    }
    if {$output eq "NULL"} {
        error "flop $name drives nothing"
    }
    [$twin findITerm SCD] connect $output
    $twin setDoNotTouch $dont_touch
    incr swapped
}

set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
        lappend plain_flops "[$inst getName] ($master_name)"
    }
}
if {[llength $plain_flops] > 0} {
    error "no scan twin for [llength $plain_flops] storage cells, such as [lindex $plain_flops 0]"
}
puts "$swapped flops swapped to scan flops"
