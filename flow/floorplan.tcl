# Outline, SRAM bands, pins and tracks, then the swap to scan flops

source flow/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram_master.lef
read_verilog build/synth/cheddar_mac.v
link_design cheddar_mac
read_sdc $func_sdc
source $tech_setup

set db [ord::get_db]
set block [ord::get_db_block]

# Outline from the SRAM bands
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set sram [$db findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

set band_width [expr {2 * $sram_width + $sram_column_gap}]
set core_x [expr {round($die_margin_x / $site_width) * $site_width}]
set core_y [expr {round($die_margin_y / $row_height) * $row_height}]
set core_sites [expr {int(ceil((2 * $side_strip_width + $band_width) / $site_width - 1e-6))}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {2 * $core_x + $core_width}]
set core_rows [expr {round(($die_width / $die_aspect_ratio - 2 * $core_y) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {2 * $core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top]

puts [format "die %.2f x %.2f um (ratio %.4f), core %.2f x %.2f um, %d rows of %d sites" \
    $die_width $die_height [expr {$die_width / $die_height}] \
    $core_width $core_height $core_rows $core_sites]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal [join $signal_layers -]

# SRAM bands
set south_srams {}
set north_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {[string match $south_band_pattern $name]} {
        lappend south_srams $name
    } elseif {[string match $north_band_pattern $name]} {
        lappend north_srams $name
    } else {
        error "SRAM $name belongs to neither band"
    }
}
if {[llength $south_srams] != 4 || [llength $north_srams] != 4} {
    error "expected four SRAMs in each band, found [llength $south_srams] south and [llength $north_srams] north"
}

set west_column [expr {$core_x + round(($core_width - $band_width) / 2 / $site_width) * $site_width}]
set east_column [expr {$west_column + ceil(($sram_width + $sram_column_gap) / $site_width - 1e-6) * $site_width}]
set band_east_end [expr {$east_column + $sram_width}]

# The pins lie on the macro's lower edge in R0. Outer rows sit on the core
# edge and inner rows face them, so the pin edges meet across each channel.
# Inner rows are put on a row boundary on the channel side.
set south_inner_y [expr {ceil(($core_y + $sram_height + $sram_channel) / $row_height - 1e-6) * $row_height}]
set north_inner_top [expr {floor(($core_top - $sram_height - $sram_channel) / $row_height + 1e-6) * $row_height}]
set sram_rows [list \
    [list $core_y MX] \
    [list $south_inner_y R0] \
    [list [expr {$core_top - $sram_height}] R0] \
    [list [expr {$north_inner_top - $sram_height}] MX]]

set slots [list \
    [list $west_column 0] [list $west_column 1] \
    [list $east_column 0] [list $east_column 1]]
foreach band {south north} names [list [lsort -dictionary $south_srams] [lsort -dictionary $north_srams]] {
    set row_offset [expr {$band eq "south" ? 0 : 2}]
    foreach name $names slot $slots {
        lassign $slot x row
        lassign [lindex $sram_rows [expr {$row_offset + $row}]] y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        puts [format "%-60s %8.2f %8.2f %s" $name $x $y $orientation]
    }
}

# Row pieces narrower than the TopMetal1 strap pitch can miss a supply strap.
# The only such pieces lie in the gaps between the SRAM columns, which are
# the only way north and south through a band below Metal5 and stay free
# for wires.
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y -row_min_width 50.4

puts [format "channels %.2f um high, middle region %.2f um, strips %.2f and %.2f um" \
    [expr {$south_inner_y - $core_y - $sram_height}] \
    [expr {$north_inner_top - $sram_height - $south_inner_y - $sram_height}] \
    [expr {$west_column - $core_x}] [expr {$core_right - $band_east_end}]]

# Pins by interface
set middle_y [expr {$die_height / 2}]
set edge_parts [dict create \
    {left lower}    "left:$core_y-$middle_y" \
    {left upper}    "left:$middle_y-$core_top" \
    {right lower}   "right:$core_y-$middle_y" \
    {right upper}   "right:$middle_y-$core_top" \
    {top east}      "top:$band_east_end-$core_right" \
    {bottom middle} "bottom:[expr {$die_width / 3}]-[expr {2 * $die_width / 3}]"]
set gap_part "bottom:[expr {$west_column + $sram_width + $sram_halo_x}]-[expr {$east_column - $sram_halo_x}]"
set pins_by_region [dict create]
foreach {pattern side} $pin_sides {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set region [expr {$name in $gap_pins ? $gap_part : [dict get $edge_parts $side]}]
        dict lappend pins_by_region $region $name
    }
}
if {$pin_table eq ""} {
    dict for {region names} $pins_by_region {
        set_io_pin_constraint -pin_names $names -region $region
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    # A release that drops into an earlier one's place takes that release's
    # pin shapes as they are, and every signal port must have one
    set technology [$db getTech]
    set file [open $pin_table]
    set placed {}
    foreach line [split [read $file] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin table $pin_table names $name, which is no port"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$technology findLayer $layer_name] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus PLACED
        lappend placed $name
    }
    close $file
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] ni $placed} {
            error "port [$bterm getName] has no pin in $pin_table"
        }
    }
    puts "[llength $placed] pins placed from $pin_table"
}

# Scan flops
source flow/scan_swap.tcl

report_design_area
write_checkpoint_files 1_floorplan
