# a NAND gate in the channel drives a register in the north band directly
set block [ord::get_db_block]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_1] _700_]
set register [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] u_raster_out.stall_q]
foreach inst [list $gate $register] y {1500.66 2195.58} {
    $inst setLocation [ord::microns_to_dbu 2600.16] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}
set stall [odb::dbNet_create $block stall_n]
[$gate findITerm Y] connect $stall
[$register findITerm D] connect $stall
[$gate findITerm A] connect [$block findNet take_q]
[$gate findITerm B] connect [$block findNet pair_q]
[$register findITerm CLK] connect [$block findNet cclk]
[$register findITerm RESET_B] connect [$block findNet core_rst_sync_n]
[$register findITerm SCE] connect [$block findNet scan_en]
