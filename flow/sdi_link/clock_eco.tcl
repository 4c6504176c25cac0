set level sdi_link
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/clocks.tcl
file mkdir $build/reports/clock_eco

# capture arrivals on the routes
exec env LEVEL=$level STAGE=route NAME=clock_eco_arrivals openroad -no_init -no_splash -threads 8 -exit flow/common/extract.tcl \
    > $build/reports/clock_eco/arrivals.log 2>@1
open_stage route
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build/clock_eco_arrivals_$corner.spef
}
set block [ord::get_db_block]
set capture_late {}
foreach pin [get_pins u_capture.captured*/CLK] {
    dict set capture_late [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set sorted [lsort -real [dict values $capture_late]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]

# early capture flops onto a neighbour's delay cell
# the tree stage's balance (balance_clock) puts most capture flops behind a
# delay cell of their own on placement estimates, and leaves a few on a
# shared leaf whose routed wire comes out faster than estimated. Each
# capture flop more than 0.1 ns ahead of the median is moved onto the delay
# cell of the nearest capture flop that sits alone behind one and is not
# early itself, which then drives two clock pins over a few microns.
proc clock_iterm {name} {
    return [sta::sta_to_db_pin [get_pins $name]]
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set early {}
set alone {}
dict for {name value} $capture_late {
    set net [[clock_iterm $name] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {$value < $median - 0.1 && [input_count $net] > 1} {
        lappend early $name
    } elseif {$value >= $median - 0.1 && [input_count $net] == 1 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        lappend alone $name
    }
}
puts [format "clock eco: capture median %.3f ns, %d early flops on shared leaves" $median [llength $early]]

global_route -start_incremental
set nets {}
foreach name $early {
    set pin [clock_iterm $name]
    lassign [[$pin getInst] getLocation] x y
    set nearest {}
    set best 1e12
    foreach other $alone {
        lassign [[[clock_iterm $other] getInst] getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        error "clock eco: no capture flop alone behind a delay cell for $name"
    }
    set alone [lsearch -all -inline -not -exact $alone $nearest]
    set old [$pin getNet]
    set new [[clock_iterm $nearest] getNet]
    $pin disconnect
    $pin connect $new
    puts [format "clock eco: %s at %.3f ns from %s to %s (%s, %.1f um away)" $name [dict get $capture_late $name] \
        [$old getName] [$new getName] [[[$new getFirstOutput] getInst] getName] [ord::dbu_to_microns $best]]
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
detailed_route -output_drc $build/reports/clock_eco/drc.rpt -verbose 1 -droute_end_iter 20
dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} {
        error "clock eco: net $name has no wire"
    }
}
check_antennas -report_file $build/reports/clock_eco/antennas.rpt
global_connect

write_stage clock_eco
