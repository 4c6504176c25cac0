set level badajoz
set clock_tree_built 1
source flow/common/setup.tcl
open_stage antenna
set block [ord::get_db_block]

# a delay buffer taken out of the tree, its loads moved to its input net
proc bypass_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_buf_4"} {
        error "clock eco: $name is not a sg13g2_buf_4 of the tree"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    return $input
}

# the trees that this ECO was worked out on
# every cell that it names must still stand where the trees of the layout
# it was made for put it: the driver of its input and the pins that its
# output drives. On other trees the names may belong to other cells, and
# the stage stops here.
proc expect_tree {name driver loads} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock eco: no cell $name; the ECO was made for other trees"
    }
    set found_driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    set found_loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[$found_driver getName] ne $driver || [lsort $found_loads] ne [lsort $loads]} {
        error "clock eco: $name is driven by [$found_driver getName] and drives $found_loads,\
            not $driver and $loads; the ECO was made for other trees"
    }
}
foreach {name driver loads} {
    clock_delay35565 clock_delay35564 {{u_ring.u_link_reset_sync.stage1\[0\]$_DFF_PN0_/CLK}}
    clock_delay35567 clock_delay35566 {{u_ring.u_link_reset_sync.stage2\[0\]$_DFF_PN0_/CLK}}
    clock_delay35631 clkbuf_7_30__f_cclk_gated_regs {clkbuf_leaf_304_cclk_gated_regs/A}
    clock_delay35632 clkbuf_7_30__f_cclk_gated_regs {clkbuf_leaf_302_cclk_gated_regs/A}
    clock_delay35633 clkbuf_7_30__f_cclk_gated_regs {clkbuf_leaf_301_cclk_gated_regs/A}
    clock_delay35664 clkbuf_7_30__f_cclk_gated_regs {clkbuf_leaf_307_cclk_gated_regs/A}
    clock_delay35665 clkbuf_7_30__f_cclk_gated_regs {clkbuf_leaf_306_cclk_gated_regs/A}
    clock_delay35666 clkbuf_7_30__f_cclk_gated_regs {clkbuf_leaf_305_cclk_gated_regs/A}
    clock_delay35662 wire35205 {u_link3/cclk}
    clock_delay35663 wire35204 {u_link0/cclk}
    clkbuf_0_cclk_regs clkbuf_regs_0_ {clock_delay35281/A clock_delay35274/A clkbuf_2_2_0_cclk_regs/A clkbuf_2_1_0_cclk_regs/A}
} {
    expect_tree $name $driver $loads
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set nets {}

# ungated synchronizers
# the synchronizers ahead of the core gate take cclk from its own branch
# (cclk_regs), which the tree stages leave about 0.3 ns ahead of the gated
# tree on the routes (run record r36). Two buffers at the root of the branch
# delay all of them alike. The pair u_link_reset_sync stage1[0] and
# stage2[0] carry two delay cells each, which would put them 0.28 ns behind
# the others, so the second cell of each comes out first. The first stays:
# it stands beside its flop in the north band, 0.6 mm from the branch's
# buffer, and without it that wire alone would take the flop's clock pin
# over the clock transition limit of sign-off at the typical corner.
foreach name {clock_delay35565 clock_delay35567} {
    set net [bypass_buffer $name]
    dict set nets [$net getName] $net
}
set root [$block findInst clkbuf_0_cclk_regs]
lassign [$root getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
foreach step {1 2} {
    insert_buffer -load_pins [get_pins clkbuf_0_cclk_regs/A] -buffer_cell sg13g2_buf_4 -buffer_name ungated_delay \
        -location $location
}

# late leaves in the north band
# the global-route balance puts a delay cell in front of six leaves of
# clkbuf_7_30__f_cclk_gated_regs, next to the leaves and across the upper
# macro row from it. With the route over the row their 44 flops are the
# latest top sinks, about 0.05 ns behind the rest, so the cells come out.
foreach name {clock_delay35631 clock_delay35632 clock_delay35633 clock_delay35664 clock_delay35665 clock_delay35666} {
    set net [bypass_buffer $name]
    dict set nets [$net getName] $net
}

# partition pins at the ends of the row
# the delay cells in front of u_link0 and u_link3 drive the longest wires of
# the four, and as sg13g2_buf_4 end 0.05 and 0.09 ns behind those of u_link1
# and u_link2
foreach name {clock_delay35663 clock_delay35662} {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} {
        error "clock eco: $name is not a sg13g2_buf_4"
    }
    replace_cell $name sg13g2_buf_8
}

# scan hold into the delayed synchronizers
# with the later clock, the shift paths from the gated tree into eight of
# the synchronizers come within 0.1 ns of hold at the fast corner, one of
# them below it, so their scan inputs get a delay cell. Their setup slack
# is over 7.5 ns.
foreach flop {
    u_ring.u_core_reset.stage2 u_ring.u_core_end_reset.stage1 u_ring.u_core_end_reset.stage3
    u_ring.u_request_sync.stage1 u_ring.u_run_sync.stage1 {u_ring.u_link_reset_sync.stage1\[2\]}
    {u_ring.u_link_reset_sync.stage1\[3\]} {u_ring.u_link_reset_sync.stage2\[1\]}
} {
    set inst [$block findInst "$flop\$_DFF_PN0_"]
    if {$inst eq "NULL"} {
        error "clock eco: no flop $flop"
    }
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [get_pins [string map {\\ {}} [$inst getName]]/SCD] -buffer_cell sg13g2_dlygate4sd2_1 \
        -buffer_name scan_hold -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# routes of the changed clock nets
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        puts "clock eco: [$inst getName] [[$inst getMaster] getName] new, resized or moved"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "clock eco: [dict size $nets] nets routed again"
global_route -end_incremental
file mkdir $build/reports/clock_eco
detailed_route -output_drc $build/reports/clock_eco/drc.rpt -verbose 1 -droute_end_iter 20
dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} {
        error "clock eco: net $name has no wire"
    }
}
check_antennas -report_file $build/reports/clock_eco/antennas.rpt
global_connect

write_stage clock_eco
