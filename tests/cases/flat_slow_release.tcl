# the top's driver of u_link3/buf_pop takes 12 ns, so the release path into
# that partition misses setup at both corners
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_link3/buf_pop]] -filter "direction == output"]
foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    set_assigned_delay -cell -from $input -to $driver 12.0
}
