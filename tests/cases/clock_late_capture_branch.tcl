# eight capture flops of link 2 get their clock 0.6 ns late, past the 0.3 ns
# allowed across the capture row and the 0.5 ns allowed across lclk2
foreach pin [lrange [get_pins u_link2/u_capture.captured*/CLK] 0 7] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $pin 0.6
}
