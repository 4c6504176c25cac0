# antennas
# a diode on a tree net would upset the balance of a clock tree, so the
# diodes that repair puts on the clock trees are taken out again and those
# nets get jumpers to a higher layer instead. Repair comes ahead of the
# timing repair, which then sees the diodes' load.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_route -start_incremental
set removed 0
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    if {![llength [get_ports -quiet $source]] || [[sta::sta_to_db_port [get_ports $source]] getNet] eq "NULL"} {
        continue
    }
    foreach net [clock_tree_nets $source] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![string match partition_diode* [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
}
puts "antenna diodes taken off the clock trees: $removed"
global_route -end_incremental
repair_antennas sg13g2_antennanp -jumper_only -iterations 3
check_placement -verbose
