# A copy of the final layout with the scan link into the last flop of chain 3 cut

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set chain 3

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

set channel [open $::env(SCAN_CHAINS)]
set last ""
foreach line [split [read $channel] \n] {
    set words [split $line]
    if {[lindex $words 0] eq $chain} {
        set last [lindex $words 4]
    }
}
close $channel
set flop [$block findInst $last]
if {$last eq "" || $flop eq "NULL"} {
    error "chain $chain has no last flop in $::env(SCAN_CHAINS)"
}

[$flop findITerm SCD] disconnect
puts "scan data input of $last left open"

write_def $::env(CUT_DEF)
write_verilog $::env(CUT_NETLIST)
