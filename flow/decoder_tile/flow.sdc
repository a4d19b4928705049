source constraints/decoder_tile/func.sdc

# the flow leaves scan_en and test_mode free, so that the scan enable gets
# buffered and the shift paths get hold repair; sign-off fixes both per mode
unset_case_analysis [get_ports {scan_en test_mode}]
