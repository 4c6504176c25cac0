# buf_pop placed on the south edge among the link pins
place_pin -pin_name buf_pop -layer Metal4 -location {300.0 0.0} -pin_size {0.2 1.0} -force_to_die_boundary
