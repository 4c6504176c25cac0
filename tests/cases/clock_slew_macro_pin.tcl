# the read clock of line buffer 7 gets a 0.45 ns edge, which the 0.5 ns
# clock-path limit allows but the macro's own 0.38 ns at the fast corner does not
set_assigned_transition -rise -fall 0.45 [get_pins u_line_buffer.u_lb7.u_macro/B_CLK]
