set decoder_mode mbist
source constraints/decoder/func.sdc
