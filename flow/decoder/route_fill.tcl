# fill after detailed routing, with the one-site grid rows kept empty
# (flow/decoder/fill_util.tcl)
source flow/decoder/fill_util.tcl
decoder_fill $::env(DECODER_FILL_CELLS)
