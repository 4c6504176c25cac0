# one data bit of link 1 arrives 3 ns late at its capture flop, more than the
# setup slack that the window leaves at the slow corner
set pin [lindex [get_pins u_link1/u_capture.captured*/D] 0]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 3.0
