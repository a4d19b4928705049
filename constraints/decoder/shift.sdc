set decoder_mode shift
source constraints/decoder/func.sdc
