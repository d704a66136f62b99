# Scan chains traced through the layout, from scan_in[i] to scan_out[i]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def_file $::env(SCAN_DEF)
set chain_file $::env(SCAN_CHAINS)
set chain_count 8

if {![file exists $def_file]} {
    puts "SCAN CHAINS FAIL: no layout $def_file"
    exit 1
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $def_file
set block [ord::get_db_block]

# Scan data inputs and scan outputs reached from a net through buffers,
# delay cells and inverters, each with the number of inversions on the way
proc scan_loads {net} {
    set found {}
    set visited {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[$net getName] in $visited} continue
        lappend visited [$net getName]
        foreach port [$net getBTerms] {
            if {[string match "scan_out*" [$port getName]]} {
                lappend found [list port [$port getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $inversions]
                continue
            }
            switch -glob -- $master {
                sg13g2_buf_* - sg13g2_dlygate* {set output X; set flip 0}
                sg13g2_inv_* {set output Y; set flip 1}
                default continue
            }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend queue [list $next [expr {$inversions + $flip}]]
            }
        }
    }
    return $found
}

# A spare flop has its clock tied, and joins no chain
proc clock_tied {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set failures 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[clock_tied $inst]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}

set table [open $chain_file w]
puts $table "# chain length inversions first_flop last_flop"
array set on_chain {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set inversions 0
    set length 0
    set first ""
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}}]
            puts "FAIL  chain $index: net [$net getName] after $length flops reaches [llength $loads] scan loads ($names)"
            incr failures
            break
        }
        lassign [lindex $loads 0] kind target flips
        incr inversions $flips
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                puts "FAIL  chain $index: ends at $target"
                incr failures
            }
            break
        }
        if {[info exists on_chain([$target getName])]} {
            puts "FAIL  chain $index: [$target getName] is reached twice"
            incr failures
            break
        }
        set on_chain([$target getName]) $index
        incr length
        if {$first eq ""} {
            set first [$target getName]
        }
        set last [$target getName]
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            puts "FAIL  chain $index: [$target getName] has no Q net"
            incr failures
            break
        }
    }
    puts $table "$index $length [expr {$inversions % 2}] $first $last"
    puts "chain $index: $length flops, [expr {$inversions % 2 ? {inverted} : {not inverted}}]"
}
close $table

if {[array size on_chain] != $scan_flops} {
    puts "FAIL  [array size on_chain] of $scan_flops scan flops are on a chain"
    incr failures
}
if {$failures > 0} {
    puts "SCAN CHAINS FAIL: $failures faults in the layout"
    exit 1
}
puts "SCAN CHAINS PASS: $scan_flops flops on $chain_count chains, $spare_flops spare flops with a tied clock left out"
