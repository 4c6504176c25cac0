# LB7 left in release 1.1's upper row
set inst [[ord::get_db_block] findInst u_line_buffer.u_lb7.u_macro]
$inst setPlacementStatus PLACED
$inst setLocation [ord::microns_to_dbu 2317.44] [ord::microns_to_dbu 1553.58]
$inst setPlacementStatus FIRM
