# raster_valid moved 4.8 um east along the north edge
place_pin -pin_name raster_valid -layer Metal4 -location {2261.76 2246.16} -pin_size {0.2 1.0} -force_to_die_boundary
