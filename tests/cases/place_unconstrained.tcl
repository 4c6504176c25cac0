# a second output port on the net of buf_valid, with no budget
set block [ord::get_db_block]
set net [[$block findBTerm buf_valid] getNet]
set port [odb::dbBTerm_create $net buf_valid_copy]
$port setIoType OUTPUT
