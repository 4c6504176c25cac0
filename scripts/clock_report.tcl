source scripts/flat_view.tcl

# sinks of each clock
# a sink's insertion is the mean of its early and late arrival, which takes
# the 5% on-chip derate back out of the tree. Clock gates are nodes of the
# tree and not sinks. Every sink takes the rising edge, as no constraint
# inverts a clock.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        dict set sinks [get_full_name $pin] $pin
    }
}

foreach pin [dict values $sinks] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    if {[llength $clocks] > 1} {
        error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_name $clocks]
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set place [expr {[regexp {^(u_link\d)/} $name -> partition] ? $partition : "top"}]
    set kind [expr {[string match RM_IHPSG13_* $cell] ? "macros" : "flops"}]
    if {$kind eq "flops" && [string match u_link*/u_capture.captured* $name]} {
        set kind capture
    }
    puts [format "sink %s %s %s %.4f %s" $clock $place $kind [expr {($early + $late) / 2.0}] $name]
}
puts "clock report done"
