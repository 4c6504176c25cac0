# port buffers
# every port meets a buffer, so the outside sees one buffer's load or drive.
# buffer_ports leaves out inputs held by case analysis and nets of the
# stitched scan outputs, which get their buffers one by one. Clock ports are
# left to the tree builder's root buffers. A port wired only to partition
# pins meets the partition's own port buffer, and a buffer of the top could
# not stand in the partition row beside it.
set partition_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        continue
    }
    set blocks_only 1
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set blocks_only 0
        }
    }
    if {$blocks_only} {
        lappend partition_nets [$net getName]
    }
}
if {[llength $partition_nets]} {
    set_dont_touch [get_nets $partition_nets]
}
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set single 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || [$net getName] in $partition_nets} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer
        incr single
    }
}
puts "port buffers added one by one: $single"
if {[llength $partition_nets]} {
    unset_dont_touch [get_nets $partition_nets]
}
