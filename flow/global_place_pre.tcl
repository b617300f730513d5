# TEST CONTROLS
# The timing-driven placer weights nets by the slack of the paths through them. Global placement
# therefore times the functional mode, as sign-off does, so that the static scan enable and test
# mode paths take no weight from the datapath. Later stages read the flow constraints again with
# both controls free, so that the shift paths still get hold repair.
set_case_analysis 0 [get_ports {scan_en test_mode}]
