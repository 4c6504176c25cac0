# ports by name pattern, bus bits in index order
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return [lsort -command compare_bits $found]
}

proc compare_bits {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    if {$index_a eq ""} { set index_a -1 }
    if {$index_b eq ""} { set index_b -1 }
    return [expr {$index_a - $index_b}]
}

# places the ports in the given order along one die edge, centred on center
proc place_edge_pins {names edge center pitch} {
    set grid [expr {$edge in {south north} ? 0.48 : 0.42}]
    set start [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
    set start [expr {round($start / $grid) * $grid}]
    set die [[ord::get_db_block] getDieArea]
    set x_min [ord::dbu_to_microns [$die xMin]]
    set y_min [ord::dbu_to_microns [$die yMin]]
    set x_max [ord::dbu_to_microns [$die xMax]]
    set y_max [ord::dbu_to_microns [$die yMax]]
    set offset $start
    foreach name $names {
        switch $edge {
            south { set location [list $offset $y_min]; set layer Metal4; set size {0.2 1.0} }
            north { set location [list $offset $y_max]; set layer Metal4; set size {0.2 1.0} }
            west { set location [list $x_min $offset]; set layer Metal3; set size {1.0 0.2} }
            east { set location [list $x_max $offset]; set layer Metal3; set size {1.0 0.2} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set offset [expr {$offset + $pitch}]
    }
}

# the track grid of every routing layer, shared by both levels so that the
# partition's pins land on the top's tracks. The top gives TopMetal1 a pitch
# of its own (floorplan); the partition keeps the kit's 2.28 um.
proc make_layer_tracks {{top_metal1_pitch 2.28}} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch $top_metal1_pitch -y_offset 1.64 -y_pitch $top_metal1_pitch
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
