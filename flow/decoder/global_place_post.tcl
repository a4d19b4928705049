# SRAMs back to blocks before anything else reads them
set sram_master [[ord::get_db] findMaster fakeram_256x64]
$sram_master setType BLOCK

source flow/decoder/pair_slices.tcl
source flow/decoder/scan_stitch.tcl
