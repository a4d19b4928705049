source constraints/decoder/func.sdc

# the flow leaves scan_en and test_mode free, so that shift paths get hold
# repair too; each sign-off mode holds them
unset_case_analysis [get_ports {scan_en test_mode}]

# the tile's timing view holds one delay per arc, the late one: on the tile of
# commit 0191ccb at FF without derates, clk to wl_ready took 203.2 ps late and
# 196.2 ps early, and the fast view, written without the output loads, gave
# 202.8 ps. Flat timing reads a path out of a tile with the early delays, so
# the flow's repairs time the tiles' arcs at the sign-off early derate (0.95)
# times that ratio (0.965); sign-off's hierarchical timing keeps 0.95, and
# reads those paths up to 7 ps better than the flow
set_timing_derate -early -cell_delay 0.92 [get_cells -filter "ref_name == decoder_tile" *]
