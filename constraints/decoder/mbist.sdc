set decoder_mode mbist
source constraints/decoder/func.sdc

# collar select
# in MBIST every collar holds its SRAM on the BIST port. The select is the
# output of a register in each MBIST bus slice, not a port, so it is held at 1
# on the pins that drive the collars, and the functional paths through the
# collar muxes into the SRAMs leave this mode.
set collar_select [get_pins -of_objects [get_nets {cluster_select[*]}] -filter "direction == output"]
set_case_analysis 1 $collar_select
