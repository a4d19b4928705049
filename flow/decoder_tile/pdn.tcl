# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 straps every 5.4 um and M6 straps every 10.8 um, which
# take about 7% of the tracks of M5 and M6 from the node mesh
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
# the stack's M3 and M4 pads on their layers' tracks: off the tracks, its M4
# pad ended 3 nm along the track from a router's pad on the next track
# (ASAP7 PDK Design Rule Manual, M4.S.3, 40 nm). Where the M4 track misses
# the rail, pdngen joins the pads with M3 of 37 nm or more; the 34 nm tall
# M3 pads that remain are line ends, which the routing LEF's M3 rule keeps
# 25 nm from the wires of the next track (flow/asap7_tech.py)
add_pdn_connect -grid tile -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid tile -layers {M5 M6}
