source constraints/decoder/func.sdc

# the flow leaves scan_en and test_mode free, so that shift paths get hold
# repair too; each sign-off mode holds them
unset_case_analysis [get_ports {scan_en test_mode}]
