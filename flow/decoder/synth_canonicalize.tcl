# state registers keep the RTL's encoding: a recoded state has no partner
# register in the RTL, so the netlist could not be compared with it
setattr -set fsm_encoding {"none"} w:*
