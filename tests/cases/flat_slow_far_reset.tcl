# the last stage of u_link2's read-side reset synchronizer takes 12 ns from
# its clock to its output, so the far reset through the read side's clears
# misses setup at both corners
foreach pin [get_pins -hierarchical *stage3*/Q] {
    if {[string match u_link2/u_clocks.u_read_rst.stage3* [get_full_name $pin]]} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
        foreach input $clock_pin {
            if {[string match */CLK [get_full_name $input]]} {
                set_assigned_delay -cell -from $input -to $pin 12.0
            }
        }
    }
}
