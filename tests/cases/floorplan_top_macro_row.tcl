# LB7 moved off its place in the upper row, into the channel
set inst [[ord::get_db_block] findInst u_line_buffer.u_lb7.u_macro]
$inst setPlacementStatus PLACED
$inst setLocation [ord::microns_to_dbu 2317.44] [ord::microns_to_dbu 1553.58]
$inst setPlacementStatus FIRM
