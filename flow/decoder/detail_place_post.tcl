# tiles back to blocks
set tile_master [[ord::get_db] findMaster decoder_tile]
$tile_master setType BLOCK
