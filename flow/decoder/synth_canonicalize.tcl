# the readout interface's hold state keeps the RTL's encoding: recoded, it
# has no partner register in the RTL, so the netlist could not be compared
# with it
setattr -set fsm_encoding {"none"} readout_if*/hold_state
