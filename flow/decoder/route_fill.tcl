# the fill step's checker takes a tile as its bounding box, so the collar
# cells in the notch rows overlap it; the fillers go in here, after detailed
# routing, with the tiles as cover cells, as in detailed placement
set tile_master [[ord::get_db] findMaster decoder_tile]
$tile_master setType COVER
filler_placement $::env(DECODER_FILL_CELLS)
check_placement
$tile_master setType BLOCK
