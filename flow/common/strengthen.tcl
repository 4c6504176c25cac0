# A replace_cell leaves the nets of the swapped cell marked for new
# parasitics, and the resizer's next edit in the same session (insert_buffer,
# or another replace_cell) then refuses to start: EST-0104, inconsistent
# parasitics state. The route_fix stage of run AC stopped so, an insert_buffer
# after a replace_cell. So each edit after a swap first estimates the
# parasitics again (estimate_parasitics -placement), which clears the marks;
# the edits are decided before any is made, from the routes as read, so the
# estimates change no decision. A call with one edit is as before.
proc strengthen_settle {swapped} {
    if {$swapped} {
        estimate_parasitics -placement
    }
    return 0
}

# drivers near their capacitance limit on the routed nets
# repair_design buffers a net along its Steiner estimate, so a net whose
# route goes round a partition or a macro row reads short to it and keeps
# its driver: on the layout of commit 969c263 a scan delay cell kept a
# 0.34 pF route to a partition's scan input and a buf_1 a 0.32 pF one (limit
# 0.3 pF, sign-off's slow corner). Every driver within the margin of its
# limit on the routes, read at the slow corner's capacitance, gets a larger
# cell of its kind (a buffer or an inverter; the kit's limit is 0.3 pF for
# each unit of drive), or else a buffer beside it that takes over all its
# loads. The limits are read from report_check_types, whose listing of
# violators is parsed; the margin is taken by reading the slow corner's
# routes with that much more capacitance, and the plain figures are read
# back after.
proc strengthen_drivers {routes margin} {
    global build
    set source [open $build/$routes.spef]
    set text [read $source]
    close $source
    set scale [expr {1.12 / (1.0 - $margin)}]
    set scaled [open $build/${routes}_margin.spef w]
    puts -nonewline $scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $scaled
    unset text
    read_spef -corner slow $build/${routes}_margin.spef
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]
    read_spef -corner slow $build/${routes}_slow.spef

    set count 0
    set swapped 0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit load]} {
            if {[string match *VIOLATED* $line]} {
                error "strengthen: unparsed line in the capacitance report: $line"
            }
            continue
        }
        set pin [get_pins $name]
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        set slow_load [format %.3f [expr {$load * (1.0 - $margin)}]]
        if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
            set cell {}
            foreach larger {2 4 8 16} {
                if {$larger > $size && 0.3 * $larger >= $load} {
                    set cell sg13g2_${kind}_$larger
                    break
                }
            }
            if {$cell eq ""} {
                puts "strengthen: no larger cell for $name ($master, $slow_load pF)"
                continue
            }
            set swapped [strengthen_settle $swapped]
            replace_cell [get_full_name $inst] $cell
            set swapped 1
            puts "strengthen: $name $master -> $cell ($slow_load pF, limit $limit)"
        } else {
            set cell [expr {$load < 0.6 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
            set swapped [strengthen_settle $swapped]
            set dbinst [sta::sta_to_db_inst $inst]
            set location [$dbinst getLocation]
            set x [expr {[lindex $location 0] / 1000.0}]
            set y [expr {[lindex $location 1] / 1000.0}]
            insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
                -location [list $x $y] -buffer_name strengthen_$count -net_name strengthen_${count}_net
            puts "strengthen: $name $master -> $cell after it ($slow_load pF, limit $limit)"
        }
        incr count
    }
    return $count
}

# drivers of pins over the transition limit on the routed nets
# each net with a pin over the limit, less the margin, at any corner gets a
# larger cell of its driver's kind (a buffer or an inverter), or else a buffer
# beside the driver that takes over all its loads. A driver that is a port, a
# partition or a macro cannot be changed here and is listed. Returns the
# number of drivers changed.
proc strengthen_slew {routes margin} {
    global build
    set source [open $build/$routes.spef]
    set text [read $source]
    close $source
    set scale [expr {1.12 / (1.0 - $margin)}]
    set scaled [open $build/${routes}_slew_margin.spef w]
    puts -nonewline $scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $scaled
    unset text
    read_spef -corner slow $build/${routes}_slew_margin.spef
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    read_spef -corner slow $build/${routes}_slow.spef

    set drivers [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
            if {[string match *VIOLATED* $line]} {
                error "strengthen: unparsed line in the transition report: $line"
            }
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "strengthen: $name at $slew ns is a port and is left"
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "strengthen: $name at $slew ns has no single driving pin and is left"
            continue
        }
        set driver_name [get_full_name $driver]
        if {![dict exists $drivers $driver_name] || $slew > [dict get $drivers $driver_name]} {
            dict set drivers $driver_name $slew
        }
    }

    set count 0
    set swapped 0
    dict for {driver_name slew} $drivers {
        set driver [get_pins $driver_name]
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![string match sg13g2_* $master]} {
            puts "strengthen: $driver_name ($master) drives $slew ns and cannot be changed here"
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size < 16} {
            set cell sg13g2_${kind}_[expr {$size < 2 ? 2 : $size * 2}]
            set swapped [strengthen_settle $swapped]
            replace_cell [get_full_name $inst] $cell
            set swapped 1
            puts "strengthen: $driver_name $master -> $cell (transition $slew ns)"
        } else {
            set net [get_full_name [get_nets -of_objects $driver]]
            set dbinst [sta::sta_to_db_inst $inst]
            lassign [$dbinst getLocation] x y
            set name slew_buffer_$count
            set swapped [strengthen_settle $swapped]
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net
            puts "strengthen: $driver_name $master -> sg13g2_buf_8 after it (transition $slew ns)"
        }
        incr count
    }
    return $count
}
