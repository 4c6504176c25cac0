# raster_valid's register 150 um from its pin, Manhattan, centre to centre
set block [ord::get_db_block]
set pin [[$block findBTerm raster_valid] getBBox]
set pin_x [expr {[ord::dbu_to_microns [expr {[$pin xMin] + [$pin xMax]}]] / 2.0}]
set pin_y [expr {[ord::dbu_to_microns [expr {[$pin yMin] + [$pin yMax]}]] / 2.0}]
set inst [$block findInst u_raster_out.valid_q]
set box [$inst getBBox]
set width [ord::dbu_to_microns [$box getDX]]
set height [ord::dbu_to_microns [$box getDY]]
set y 2195.58
set x [expr {$pin_x - (150.0 - ($pin_y - $y - $height / 2.0)) - $width / 2.0}]
$inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
