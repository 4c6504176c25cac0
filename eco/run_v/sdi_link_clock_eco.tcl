set level sdi_link
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/clocks.tcl
open_stage route
set block [ord::get_db_block]

# capture flops behind the leaf delay cells
# the tree stage's balance (balance_clock) gives 38 of the 40 capture flops a
# delay cell of their own on placement estimates and leaves captured[3] and
# captured[4] on clkbuf_leaf_102, whose routed input wire is faster than
# estimated, so those two flops are clocked ahead of the rest by more than
# the capture skew limit allows (run record r36). Each is moved onto the
# delay cell of the capture flop beside it, which then drives two clock pins
# over a few microns.
set moves {
    {u_capture.captured\[3\]$_DFF_PN0_} {u_capture.captured\[2\]$_DFF_PN0_}
    {u_capture.captured\[4\]$_DFF_PN0_} {u_capture.captured\[5\]$_DFF_PN0_}
}
global_route -start_incremental
set nets {}
foreach {flop neighbour} $moves {
    set pin [[$block findInst $flop] findITerm CLK]
    set old [$pin getNet]
    if {[$old getName] ne "clknet_leaf_102_lclk_gated_regs"} {
        error "clock eco: $flop is clocked by [$old getName], not clknet_leaf_102_lclk_gated_regs; the ECO was made for other trees"
    }
    set new [[[$block findInst $neighbour] findITerm CLK] getNet]
    set driver [[$new getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [llength [$new getITerms]] != 2} {
        error "$neighbour is not alone behind a delay buffer"
    }
    $pin disconnect
    $pin connect $new
    puts "clock eco: $flop from [$old getName] to [$new getName] ([$driver getName])"
    dict set nets [$old getName] $old
    dict set nets [$new getName] $new
}

# routes of the changed clock nets
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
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

# capture spread on the new routes
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/clock_eco.spef
read_spef $build/clock_eco.spef
set arrivals {}
foreach pin [get_pins u_capture.captured*/CLK] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
puts [format "capture clock spread %.3f ns over %d flops" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals]]
report_link_capture {link_data[*]}
