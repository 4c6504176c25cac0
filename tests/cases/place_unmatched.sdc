# a budget written for a port name that the partition does not have
set_input_delay -clock cclk -max 8.238 [get_ports buf_popped]
