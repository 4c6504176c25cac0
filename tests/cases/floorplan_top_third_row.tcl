# LB9 dropped into the central channel, a row of its own
set inst [[ord::get_db_block] findInst u_line_buffer.u_lb9.u_macro]
$inst setPlacementStatus PLACED
$inst setLocation [ord::microns_to_dbu 3776.64] [ord::microns_to_dbu 1300.32]
$inst setPlacementStatus FIRM
