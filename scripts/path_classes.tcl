# Setup paths of a layout by class, at the slow corner in func mode

# A class is the unit that launches and the unit that captures (an SRAM,
# a port or the first level of the hierarchy). For each class the table
# gives its endpoints under 0 and under the setup uncertainty and its worst
# path, split into cell and wire delay. Before the tree the clock gates are
# clocked early as the placement stage times them.
set db_file $::env(CLASS_DB)
set table_file $::env(CLASS_TABLE)
set slack_limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 1.0}]
source flow/setup.tcl
read_db $db_file
set scan_enable_free 0
if {[info exists ::env(CLASS_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    read_spef $::env(CLASS_SPEF)
} else {
    read_sdc $func_sdc
    source $tech_setup
    estimate_parasitics -placement
    if {$place_gate_early > 0} {
        set_gate_early_clock $place_gate_early
    }
}

proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return "port [regsub {_.*} [get_full_name $pin] {}]"
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::sram_master} {
        return "SRAM"
    }
    set name [get_full_name $cell]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer] || ![regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return "top"
    }
    return $unit
}

proc delays {path} {
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {![get_property $pin is_port] && ![get_property $previous_pin is_port]
                    && [get_cells -of_objects $pin] eq [get_cells -of_objects $previous_pin]} {
                set cell [expr {$cell + $step}]
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous [list $pin $arrival]
    }
    list $cell $wire
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set total [llength $paths]
set under_zero 0
set under_margin 0
set classes [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { incr under_zero }
    if {$slack < 0.26} { incr under_margin }
    if {$slack > $slack_limit} continue
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {![dict exists $classes $key]} {
        lassign [delays $path] cell wire
        dict set classes $key [list 0 0 0 $slack $cell $wire [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    set entry [dict get $classes $key]
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    if {$slack < 0} { lset entry 1 [expr {[lindex $entry 1] + 1}] }
    if {$slack < 0.26} { lset entry 2 [expr {[lindex $entry 2] + 1}] }
    dict set classes $key $entry
}

set file [open $table_file w]
puts $file "# endpoints $total, under 0 ns $under_zero, under 0.26 ns $under_margin"
puts $file "# class | endpoints under $slack_limit ns | under 0 | under 0.26 | worst slack | cell | wire | worst path"
foreach {key entry} [lsort -real -stride 2 -index {1 3} $classes] {
    lassign $entry count zero margin slack cell wire from to
    puts $file [format "%-40s %5d %5d %5d %7.3f %6.3f %6.3f %s -> %s" $key $count $zero $margin $slack $cell $wire $from $to]
}
close $file
puts "endpoints $total, under 0 ns $under_zero, under 0.26 ns $under_margin; classes in $table_file"
