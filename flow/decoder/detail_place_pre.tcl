# the legalizer, improve_placement and check_placement take a tile as its
# bounding box, so the collar cells in the notch rows overlap it (DPL-0400, and a
# padding failure); no row lies under the L itself, so the tiles are cover cells
# while the cells are legalized
set tile_master [[ord::get_db] findMaster decoder_tile]
$tile_master setType COVER
