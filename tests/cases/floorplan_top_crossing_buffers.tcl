# two buffers in the channel between take_valid and its register there
set block [ord::get_db_block]
set load [[$block findInst u_lb_write.take_q] findITerm D]
set net [$load getNet]
$load disconnect
foreach name {_710_ _711_} y {1209.6 1251.18} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    $buffer setLocation [ord::microns_to_dbu 1204.8] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_x]
    [$buffer findITerm X] connect $net
}
$load connect $net
