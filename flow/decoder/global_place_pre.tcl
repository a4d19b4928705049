# the placer counts an SRAM twice, as itself and as part of its tile's bounding
# box, and the doubled area in the notch holds its overflow above 0.5 however
# far it spreads the cells; the SRAMs are cover cells while it runs, which it
# skips, and the tile's box alone blocks the notch
set sram_master [[ord::get_db] findMaster fakeram_256x64]
$sram_master setType COVER
