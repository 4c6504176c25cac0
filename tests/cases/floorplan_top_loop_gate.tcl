# the gate that forms the release moved up into the central channel
set inst [[ord::get_db_block] findInst _102_]
$inst setLocation [ord::microns_to_dbu 2253.6] [ord::microns_to_dbu 1402.38]
